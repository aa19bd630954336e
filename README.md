# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

The picture is the final layout of "pilot 99dc1fe" (`make final-picture`): the
hit store H and the binner in the west strip, the weight bank of eight SRAMs
in two columns, and the dense stage in the east strip.

## Targets and results

The block is **not signed off**. Each row of the table names the run that
gave its figure (`runs/closure.rst`):

- "pilot 99dc1fe", the best layout so far: the flow at `99dc1fe` run for its
  last ECO stage and final layout from the `5_3_eco` database of "closure
  dbae00c", at eight routing threads, with `signoff run --only
  parasitics,antenna,slack,electrical,corners,clocks,placement` and `--only
  drc,lvs`, the clock
  figures and the SRAM estimate on it. Sign-off's slack, placement,
  parasitics, corners, clocks, DRC and LVS groups pass there (slack and placement
  failed only because their pending rows, since removed, had nothing under
  them); antenna and electrical stay open, and the project's clock figures
  miss at ss. It is not a clean run in one piece.
- "closure dbae00c": `make signoff` from a clean checkout of `dbae00c`, in
  one piece up to its last ECO stage, whose routing converged slowly (330
  router violations after 22 passes); it was stopped there and has no final
  layout. The 10% repair margins of `99dc1fe` came from that stage.
- "closure 9f88bbd": the last `make signoff` that ran to its verdict,
  **SIGNOFF FAIL** with `signoff` 1.6d (24 checks passed; placement failed
  on the tap rule, fixed since; antenna, slack, electrical and rebuilt
  open); its stage databases, LEF and Liberty views were byte-identical to
  those of "pilot 4029c83", whose figures it shares. The committed views
  under `views/` are that layout's, not the pilot 99dc1fe's.

The RTL was frozen at
`af61b71`; the one change since (`ef99849`) is logically equivalent and
rests on a setup report. The die is 3,041.06 x 2,537.76 um
(7,717,480 um2).

| target | limit | measured | run |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.075 ns, worst over both modes and three corners (all met; -0.035 ns on pilot 4029c83) | pilot 99dc1fe, `signoff --only slack` |
| hold at ss, tt and ff | slack >= 0 | +0.045 ns at ff, +0.132 ns at tt, +0.335 ns at ss, the same in both modes; all met | pilot 99dc1fe, `signoff --only slack` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, closure 9f88bbd |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, closure 9f88bbd |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,443 logic cells | pilot 4029c83, synthesis |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core | dc20, eb3fcc6 |
| global routing | no overflow | 0 | pilot 4029c83 |
| detailed routing, DRC, LVS | no violations | 0 router violations, DRC passed (3 of 3 items), LVS passed; 2 nets over the antenna ratio (clock trunks at a delay cell input); tap rule holds | pilot 99dc1fe, `signoff` |
| slew, capacitance | Liberty and SDC limits | no slew miss; 8 capacitance pins at every corner, all SRAM read data: W3 `dout0[15]` 99.46 fF, W1 `dout0` up to 59.88 fF, against 27.56 fF | pilot 99dc1fe, `signoff --only electrical` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | pilot 99dc1fe |
| clk_core insertion | <= 3.5 ns | 3.582 ns nominal, 3.761 ns late at ss (4.341 and 4.558 ns on pilot 4029c83); 2.051 and 2.153 ns at tt, 1.388 and 1.457 ns at ff | pilot 99dc1fe |
| clk_core skew | <= 0.6 ns | 0.440 ns nominal, 0.723 ns derated at ss; 0.236 and 0.401 ns at tt, 0.157 and 0.267 ns at ff | pilot 99dc1fe |
| regional gates from the clk_core port | <= 0.8 ns | 0.606 ns late at ss, 0.332 ns at tt, 0.224 ns at ff | pilot 99dc1fe |
| gate enables | slack >= 0 at ss and ff | every gate met, worst +7.519 ns setup at ss | pilot 4029c83, `make gate-enables` |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.803 ns, 0.459 ns (0.636 ns derated) at ss; met at tt and ff | pilot 99dc1fe |
| idle standard-cell power | <= 15% of full load | 5.37% (4.64 of 86.30 mW, typical corner, extracted parasitics) | pilot 4029c83, `scripts/idle_power.sh` |
| scan shift | every chain flushes | eight chains flush in simulation of the final netlist (2,882 cycles) | pilot 4029c83, `scripts/scan_flush.sh` |
| static IR drop | <= 3% per rail | 0.05% (0.893 mV on VSS, 0.721 mV on VDD), estimate on the typical-only SRAM model at 6 mW a macro | closure 9f88bbd, `signoff` |
| full-load power | | 73.20 mW at tt, estimate (SRAMs at 6 mW each) | closure 9f88bbd, `signoff` |
| top check of the views | port slack at ss and ff in both modes agrees with the block | passed; worst setup +0.912 ns (`result_ready`), worst hold +0.182 ns (`seed_data[34]`) at ff | pilot 4029c83, `make top-check` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL, 24 passed; failed: placement (taps); open: antenna, slack, electrical, rebuilt | closure 9f88bbd, `make signoff` |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, coverage passed, mutants passed; gate-level runs on the final netlist pass (24 of 24 items) | closure 9f88bbd, `signoff` |

## Status

Closed:

- specification, interface, clocking, floorplan, clock tree, integration
  notes and the design review table with the review of the first full pass
  (`doc/`);
- bit-exact reference model with 32 tests and 380 golden tracks per column
  count (`model/`, `tests/cases/`);
- full RTL at DENSE_COLUMNS = 20 and the twelve-run testbench, all passing,
  with coverage and mutants in CI;
- constraints for the `func` and `shift` modes, with the SRAM's setup
  checks derated and its inputs held to 0.5 ns in the flow;
- the flow to GDS (`make final`): capture cells of both SRAM ports placed by
  script, global routing with no overflow, two ECO stages on extracted
  parasitics, the second of which repairs shift hold, slew, capacitance,
  setup and hold after the antenna rounds and balances the clock taps;
  estimates fitted to extraction; stages that repeat byte for byte, with
  stamps that cover both SDCs, the kit's views and the tool version
  (`runs/determinism.rst`);
- hand-off views (`make views`), the LEF and Liberty models of the pilot's
  layout under `views/` (byte-identical to those of the clean run), and a
  top check of them (`make top-check`);
- setup and hold in both modes at every corner, every slew limit, and the
  tap rule: met on "pilot 99dc1fe", where the clock trunks stay on met3 and
  met4 through the antenna rounds; a clean run has still to show them;
- own scripts: clock figures with a latency table per corner and mode,
  regional gate enables, an SRAM timing estimate with input transitions,
  idle power, scan flush, four-state reset check and floorplan check with
  the read capture placement; each was seen to fail on a bad input.

Open (figures of "pilot 99dc1fe" unless named otherwise):

- the clk_core tree at ss: insertion 3.582 ns nominal and 3.761 ns late
  against 3.5 ns, derated skew 0.723 ns against 0.6 ns, and the band's high
  edge 3.582 ns against the plan's 3.2 ns. The last ECO stage balances every
  tap to the earliest arrival that its slowest tap can reach (3.724 ns,
  derated estimate): `tap_gather_8`, which has no delay cell. The clock trunk
  step (`0424abd`, `flow/clock_layers.tcl`), which keeps the trunks on met3
  and met4 through the antenna rounds, took the latest sink from 4.558 ns
  (pilot 4029c83) to 3.761 ns. tt and ff pass every clock key;
- the clk_hit derated skew at ss, 0.636 ns against 0.5 ns; that tree is
  balanced only on placement estimates;
- capacitance on 8 SRAM read data pins at every corner: W3 `dout0[15]`
  99.46 fF and seven W1 `dout0` pins up to 59.88 fF, against 27.56 fF. W1's
  port-0 capture registers lie beyond the rows below W1, which end in a
  wedge (a buffer beside the pins was legalized 230 to 260 um away); the W3
  pin reaches its load 20 um away over 394 um of wire, a detour in the
  crowded band above W2 and W3;
- 2 antenna nets, clock trunks on met4 that end at the small input of a
  tap's delay cell (`tap_gather_5_far_net`, `tap_always_on_1_far_net`);
- 2 SRAM inputs over 0.5 ns at ss (W3 `din0[5]` 0.959 ns, W2 `din0[31]`
  0.650 ns), now that the run-time view limits every input;
- a clean `make signoff` in one piece at the current flow: the last one
  ("closure dbae00c") was stopped in its last ECO route, whose 30% repair
  margins had changed 1,111 cells; the 10% margins of `99dc1fe` changed 88
  and routed in 8 passes on the pilot, and no clean run has used them yet.
  The first ECO route of that run also took 39 passes against 22, with
  most violations in one band above W2 and W3, where its SRAM input
  buffers crowd the centre channel (`runs/closure.rst`);
- the committed views are those of "pilot 4029c83"; they are to be built
  again from the next clean run (`make release-views`);
- release 1.0, which needs SIGNOFF PASS from a `make signoff` of one
  commit; the last verdict, "closure 9f88bbd", was SIGNOFF FAIL.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, clocking, floorplan, constraints, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of the golden cases |
| `tb/` | self-checking top-level testbench and the four-state reset check |
| `tests/cases/` | golden cases written by the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | flow helpers and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, run records, layout picture |

## Tools

The project needs the installed EDA tools (OpenROAD and OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout),
the sky130A PDK in `$PDK_ROOT`, Python 3, GNU make, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Test command

    make test

This runs the reference model's tests, `signoff run signoff/rich_pid.toml
--only lock,design,bench,mutants,coverage`, the four-state reset check, the flow
through global placement with the floorplan check, and `signoff run --early`
on the placed database. CI runs it through `.ci/run`.

`make` builds the placed database, the picture and the floorplan check.

## Full flow and sign-off

    make signoff

This runs every stage from synthesis to the final layout (`make final`,
about three hours on this machine at eight and twelve threads (pilot 4029c83)),
builds the views, tries them at a top, runs `signoff run
signoff/rich_pid.toml --record`, and then the project's own checks: clock
figures, gate enables, the SRAM estimate, scan flush, the four-state reset
check, the floorplan check and idle power. Each stage writes its database
under `build/flow/dc20/` and runs again only when the content of one of its
inputs changes. `make release-views` copies the LEF and Liberty models of
the last build into `views/`.
