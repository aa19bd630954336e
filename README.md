# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

The picture is the final layout of "pilot 4029c83" (`make final-picture`): the
hit store H and the binner in the west strip, the weight bank of eight SRAMs
in two columns, and the dense stage in the east strip.

## Targets and results

The block is **not signed off**. The figures below come from "pilot
4029c83" (`runs/closure.rst`, section "Closure flow to the final layout"):
the closure flow of `4029c83` from synthesis to the final layout, with
`signoff run --only parasitics,antenna,slack,electrical,corners,clocks`
and `--only drc,lvs`, the top check of its views and the project's own scripts on it. The pilot
was started from a clean checkout, but was continued from `5_3_eco` after a
fix, so it is not a run in one piece. A `make signoff` from a clean
checkout of `9f88bbd` in one piece ("closure 9f88bbd", whose stage inputs
equal the pilot's) gave stage databases, LEF and Liberty views
byte-identical to the pilot's (GDS and SPEF apart from their date fields),
so the pilot's figures are the clean run's too, and `signoff` 1.6d gave it **SIGNOFF FAIL**: 24 checks
passed; placement failed (10 cells over 15 um from a tap, since the ECO
stages released the tap cells' lock; fixed in `7c735b9`, not yet run);
antenna, slack, electrical and rebuilt were open on the pending list. Its
own steps gave the pilot's figures; `make signoff` ended with 8 of 11
steps passed (sign-off, clock figures and SRAM estimate failed). Its
checkout still held the views of trial c0263d8, so its rebuilt check
compared those; the committed views are the pilot's, which are the clean
run's, byte for byte. Rows marked "closure 9f88bbd" come from
that run's `signoff`. A second clean `make signoff`, at `dbae00c` ("closure
dbae00c", with the fixes listed under Open), reached the last ECO stage,
whose routing converged slowly (330 router violations after 22 passes),
and was stopped there; it has no final layout and no figures in the table
(`runs/closure.rst`). The RTL was frozen at
`af61b71`; the one change since (`ef99849`) is logically equivalent and
rests on a setup report. The die is 3,041.06 x 2,537.76 um
(7,717,480 um2).

| target | limit | measured | run |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | -0.035 ns in `func` (one endpoint, `u_hit_store/window_start[1]` to `range_start[16]`), +1.552 ns in `shift`; +3.254 ns at tt, +4.254 ns at ff | pilot 4029c83, `signoff --only slack` |
| hold at ss, tt and ff | slack >= 0 | `func`: +0.023 ns at ss, -0.066 ns at tt (15 endpoints), -0.049 ns at ff (15); `shift`: +0.023, -0.066 (16), -0.049 ns (16) | pilot 4029c83, `signoff --only slack` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, closure 9f88bbd |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, closure 9f88bbd |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,443 logic cells | pilot 4029c83, synthesis |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core | dc20, eb3fcc6 |
| global routing | no overflow | 0 | pilot 4029c83 |
| detailed routing, DRC, LVS | no violations | 0 router violations, DRC passed (3 of 3 items), LVS passed (10 of 10); 4 nets over the antenna ratio; 10 cells over 15 um from a tap | pilot 4029c83 and closure 9f88bbd, `signoff` |
| slew, capacitance | Liberty and SDC limits | 17 pins over 1.5 ns at ss on two scan clock nets with antenna diodes (worst 2.143 ns); 9 pins over capacitance at ss, W1 `dout0` up to 52.56 fF against 27.56 fF | pilot 4029c83, `signoff --only electrical` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | pilot 4029c83 |
| clk_core insertion | <= 3.5 ns | 4.341 ns nominal, 4.558 ns late at ss (102 sinks of W0 to W2's port-0 capture behind `tap_gather_7`; all others 3.43 ns or less); 2.487 ns at tt, 1.646 ns at ff | pilot 4029c83 |
| clk_core skew | <= 0.6 ns | 1.315 ns nominal, 1.631 ns derated at ss; 0.798 ns at tt, 0.505 ns at ff | pilot 4029c83 |
| regional gates from the clk_core port | <= 0.8 ns | 0.606 ns late at ss, 0.332 ns at tt, 0.224 ns at ff | pilot 4029c83 |
| gate enables | slack >= 0 at ss and ff | every gate met, worst +7.519 ns setup at ss | pilot 4029c83, `make gate-enables` |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.772 ns, 0.457 ns (0.633 ns derated) at ss; met at tt and ff | pilot 4029c83 |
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
- own scripts: clock figures with a latency table per corner and mode,
  regional gate enables, an SRAM timing estimate with input transitions,
  idle power, scan flush, four-state reset check and floorplan check with
  the read capture placement; each was seen to fail on a bad input.

Open:

- the clk_core tree at every corner: on the pilot, 102 port-0 capture
  registers of W0 to W2 are clocked about 1 ns late, because the trunk net
  into `tap_gather_7` runs 1.8 mm on met1 and met2 and took a diode in the
  last antenna round, after the taps were balanced. The antenna rounds now
  route such trunk nets again on met3 and met4 alone (`0424abd`,
  `flow/clock_layers.tcl`); on "closure dbae00c" that held `tap_gather_7_far`
  to 16 um of met1 and met2 after `5_3`, and the last ECO stage estimated
  the taps at 3.246 to 3.728 ns derated at ss, still over the 3.5 ns
  insertion limit; that run has no final layout;
- the tap distance: fixed in `7c735b9`; in "closure dbae00c" all tap cells
  stay locked through `5_4`'s shift session, but sign-off has not judged
  a layout with the fix;
- the hold misses at tt and ff (`bus_wdata` into W1 `din0` and into the
  late-clocked capture registers), the one setup endpoint at ss, 17 slew
  pins on scan clock nets loaded with diodes, W1 `dout0` load (no row lies
  within reach of its pins: a buffer beside them was legalized 230 to 260
  um away), 4 antenna nets, and 59 SRAM inputs over 0.5 ns
  (`scripts/sram_estimate.tcl`). Since the pilot, the ECO sessions time
  the typical corner as well (`cbb439e`), their setup repair keeps 0.05 ns
  of margin (`dbae00c`), and the run-time SRAM view limits every input but
  the clocks to 0.5 ns (`04671f0`); none of these has a final layout yet;
- the routing of the ECO stages on "closure dbae00c": its first ECO route
  took 39 passes (22 on "closure 9f88bbd"), and the last one had 330
  violations left after 22 passes where "closure 9f88bbd" reached none
  after 14, with about as many cells changed (1,111 against 1,115). On a
  copy, 8,501 of 11,953 violations lay in one band at the lower edge of the
  centre channel, above W2 and W3, where this run has 7% more met1 and 142
  input buffers against 86, most likely from the 0.5 ns SRAM input limit.
  On the same copy, the last design repair with 10% margins in place of
  30% changed 88 cells in place of 1,111 with the same timing, and its
  route fell to 47 violations in five passes; the flow now uses 10%, which
  no clean run has used yet (`runs/closure.rst`);
- release 1.0, which needs SIGNOFF PASS from a `make signoff` of one
  commit; the clean run "closure 9f88bbd" gave SIGNOFF FAIL.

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
