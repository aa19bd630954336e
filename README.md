# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

The picture is the final layout of the clean run "closure 09522f6" (drawn
by `make final-picture` from "pilot 99dc1fe", whose final database is
byte-identical to the clean run's): the
hit store H and the binner in the west strip, the weight bank of eight
SRAMs in two columns, and the dense stage in the east strip.

## Targets and results

The block is **not signed off**, and release 1.0 is not made. The figures
come from these runs (`runs/closure.rst`, `runs/README.rst`):

- "closure cc29778", the latest clean `make signoff` (a clean checkout of
  `cc29778` in one piece, the current flow): **SIGNOFF FAIL**, 24 checks
  passed; failed: antenna (1 net, `tap_gather_13_far_net`); open: slack
  (setup -0.159 ns at ss on 5 endpoints, hold -0.167 ns on 3), clocks
  (clk_core port skew 0.519 ns), electrical (124 slew and 35 capacitance
  pins at ss), rebuilt. The clk_hit derated skew (0.341 ns) and the SRAM
  input transitions (worst 0.385 ns) now pass, but one late tap
  (`tap_gather_13`, 4.378 ns) fails the clock figures at ss, so this layout
  is not a better hand-off than "closure 09522f6" and its views were not
  committed. Its record is `runs/signoff.csv`, its picture
  `runs/final_cc29778.png`.
- "pilot ed8c0c5" (branch `gr-trunk`, not merged): the late taps of the
  routed layouts were traced to trunk runs on met1 and met2 or detoured in
  the column gap below the root; rerouting those 35 nets alone on met3 and
  met4 at the end of global routing took the latest tap before the ECO
  from 4.871 to 3.845 ns and the ECO's balance target from 3.926 to 3.738
  ns. It was stopped after the ECO's tap step and has no sign-off figures.
- "closure 09522f6", the clean `make signoff` whose views are committed: a
  clean checkout of `09522f6` in one piece, **SIGNOFF FAIL** with `signoff` 1.6d, 26 checks
  passed; failed: rebuilt (the views then committed were an older
  layout's); open: antenna (2 nets) and electrical (8 SRAM read data pins).
  Slack in both modes at every corner, clocks, DRC, LVS, IR and every other
  group pass. Its figures equal those of "pilot 99dc1fe", and its LEF and
  Liberty models are the ones under `views/`.
- "pilot 7a8f183", "pilot f58774c" and "pilot 2421ea4": later tap steps,
  each run for its last ECO stage and final layout from the `5_3_eco`
  database of the earlier clean run "closure dbae00c" with `signoff run
  --only parasitics,antenna,slack,electrical,corners,clocks,placement`.
  They cleared the antenna nets and W3's read data pin (`c80b0e6`) and the
  clock pin slew of a leaf (`9b6e242`); undoing every trim made the tree
  later (3.813 ns late insertion on "pilot f58774c"), and the antenna rule
  on the taps' delay cells left one tap 0.66 ns early on "pilot 2421ea4"
  (clk_core port skew 0.587 ns against 0.5 ns); `f505d64` gives such a tap
  its barred choices back.
- "closure e035752": `make signoff` from a clean checkout of `e035752`,
  the first run with the read buffer rows that give W1's port-0 read data
  pins a first cell in front of them. It stopped in the second antenna
  round of `5_4_eco_final`, a round with nothing to route (DRT-0002),
  which `ac338bb` fixes; nothing after it ran. "pilot ac338bb" takes that
  run on through the fixed round, `6_final` and the same sign-off groups:
  no W1 pin over its capacitance limit any more, antenna, placement,
  parasitics and corners pass; but hold at ff misses by 0.009 ns (one
  endpoint), the clk_core port skew is 0.523 ns against 0.5 ns, 88 pins
  miss the slew limit at ss (worst 3.358 ns, on the net of a placement
  repair buffer that landed inside W4 and was legalized above it, away
  from its loads) and 8 their capacitance limit, and the clk_core tree is
  later (4.180 ns late insertion). That layout is therefore not a better hand-off than "closure
  09522f6".
- "pilot 6067fb2" and "pilot 21dc1cb" (branches `tap-untrim` and
  `hit-balance`): undoing trims on the taps that set the
  target did not lower the insertion (3.769 ns), because a delay cell added
  to or taken off a long run is timed a median 0.155 ns early by the ECO
  (not merged); choosing the clk_hit branch delay again by swap took the
  clk_hit derated skew from 0.636 to 0.343 ns, but that pilot's shift hold
  missed by 0.065 ns because its start database had scan delays set for
  the old branch. That step is on main since `788d365`, where it runs in
  `5_3_eco` before the scan delays are set; on "closure cc29778" the
  clk_hit derated skew is 0.341 ns, which passes.

The RTL was frozen at
`af61b71`; the one change since (`ef99849`) is logically equivalent and
rests on a setup report. The die is 3,041.06 x 2,537.76 um
(7,717,480 um2).

The table gives "closure 09522f6" (commit `09522f6`), the layout whose
views are committed, with figures of later runs in parentheses.

| target | limit | measured | run |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.075 ns, worst over both modes and three corners (+0.030 ns on pilot f58774c; -0.159 ns on closure cc29778) | closure 09522f6, `make signoff` |
| hold at ss, tt and ff | slack >= 0 | +0.045 ns at ff, the same in both modes; all met (+0.043 ns on pilot f58774c; -0.009 ns at ff on pilot ac338bb; -0.167 ns at tt on closure cc29778) | closure 09522f6, `make signoff` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, closure 09522f6 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, closure 09522f6 |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,443 logic cells | pilot 4029c83, synthesis |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core | dc20, eb3fcc6 |
| global routing | no overflow | 0 | closure 09522f6 |
| detailed routing, DRC, LVS | no violations | 0 router violations, DRC and LVS passed | closure 09522f6, `make signoff` |
| antenna | no net over the ratio | 2 nets, clock trunks at a tap delay cell's small input; 0 on pilot 7a8f183 and pilot f58774c; 1 on closure cc29778 | closure 09522f6, `make signoff` |
| slew, capacitance | Liberty and SDC limits | no slew miss; 8 capacitance pins, all SRAM read data: W3 `dout0[15]` 99.46 fF, W1 `dout0` up to 59.88 fF, against 27.56 fF; on pilot f58774c 8 W1 pins up to 54.87 fF and W3 within its limit; on pilot ac338bb (read buffer rows) no W1 pin over, but W2 `dout0[6]` 33.38 fF at tt and, at ss, 88 slew pins (3.358 ns) and 8 capacitance pins over; on closure cc29778 124 slew pins (2.956 ns) and 35 capacitance pins at ss | closure 09522f6, `make signoff`; pilot ac338bb; closure cc29778 |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | closure 09522f6 |
| clk_core insertion | <= 3.5 ns | 3.582 ns nominal, 3.761 ns late at ss; 2.051 and 2.153 ns at tt, 1.388 and 1.457 ns at ff (3.981 and 4.180 ns at ss on pilot ac338bb, 4.378 and 4.597 ns on closure cc29778) | closure 09522f6 |
| clk_core skew | <= 0.6 ns | 0.440 ns nominal, 0.723 ns derated at ss; 0.236 and 0.401 ns at tt, 0.157 and 0.267 ns at ff (0.863 and 1.166 ns at ss on pilot ac338bb, 1.257 and 1.580 ns on closure cc29778) | closure 09522f6 |
| regional gates from the clk_core port | <= 0.8 ns | 0.606 ns late at ss, 0.332 ns at tt, 0.224 ns at ff | closure 09522f6 |
| gate enables | slack >= 0 at ss and ff | every gate met | closure 09522f6, `make gate-enables` |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.803 ns, 0.459 ns (0.636 ns derated) at ss; met at tt and ff; 2.834 ns and 0.341 ns derated on closure cc29778 | closure 09522f6 |
| idle standard-cell power | <= 15% of full load | 5.46% (4.71 of 86.25 mW, typical corner, extracted parasitics) | closure 09522f6, `scripts/idle_power.sh` |
| scan shift | every chain flushes | eight chains flush in simulation of the final netlist (2,882 cycles) | closure 09522f6, `scripts/scan_flush.sh` |
| static IR drop | <= 3% per rail | passed (`ir`, 2 of 2 items), estimate on the typical-only SRAM model | closure 09522f6, `make signoff` |
| full-load power | | 73.27 mW at tt, estimate (SRAMs at 6 mW each) | closure 09522f6, `make signoff` |
| top check of the views | port slack at ss and ff in both modes agrees with the block | passed | closure 09522f6, `make top-check` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; failed: rebuilt; open: antenna, electrical (closure cc29778: SIGNOFF FAIL, 24 passed; failed: antenna; open: slack, clocks, electrical, rebuilt) | closure 09522f6, `make signoff` |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, coverage passed, mutants passed; gate-level runs on the final netlist passed | closure 09522f6, `signoff` |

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
  estimates fitted to extraction; stages that repeat byte for byte (the
  clean run "closure 09522f6" repeated every figure of "pilot 99dc1fe"),
  with stamps that cover both SDCs, the kit's views and the tool version
  (`runs/determinism.rst`);
- hand-off views (`make views`), the LEF and Liberty models of "closure
  09522f6" under `views/`, and a top check of them (`make top-check`);
- setup and hold in both modes at every corner, every slew limit, clock
  pin slew, the tap rule, DRC and LVS: met on the clean run "closure
  09522f6";
- read buffer rows (`aa86798` to `e035752`): where the trimmed rows leave a
  `dout` pin uncovered, the pin's first capture cell sits in a row in
  front of it, kept clear of other cells by fixed fillers; the floorplan
  check holds its first load within 30 um and keeps registers out (both
  seen to fail on a scratch database); no W1 read data pin over its limit
  on "pilot ac338bb";
- own scripts: clock figures with a latency table per corner and mode,
  regional gate enables, an SRAM timing estimate with input transitions,
  idle power, scan flush, four-state reset check and floorplan check with
  the read capture placement; each was seen to fail on a bad input.

Open (figures of "closure 09522f6" unless named otherwise):

- the clk_core tree at ss: insertion 3.582 ns nominal and 3.761 ns late
  against 3.5 ns, derated skew 0.723 ns against 0.6 ns, and the band's high
  edge 3.582 ns against the plan's 3.2 ns. The last ECO stage balances every
  tap to the earliest arrival that its slowest tap can reach (3.724 ns,
  derated estimate): `tap_gather_8`, which has no delay cell and whose tap
  and far inverters `cts.tcl` trimmed on placement estimates. Undoing the
  trims in the ECO stage was tried twice ("pilot 7a8f183", "pilot
  f58774c") and made the tree later and wider (3.813 ns, 0.841 ns), since
  the ECO's estimate misses the slow edge of a long run whose end pin
  changes; tt and ff pass every clock key. On "closure cc29778" 4.378 ns
  nominal, 4.597 ns late and 1.580 ns derated skew, from one tap
  (`tap_gather_13`, see below), with every region but gather ending by
  3.809 ns; there the derated skew at tt (0.821 ns) and the nominal skew
  (1.257 ns at ss, 0.637 ns at tt) miss as well;
- the clk_hit derated skew at ss, 0.636 ns against 0.5 ns on "closure
  09522f6"; with the branch swap of `788d365` it passes on "closure
  cc29778" (0.341 ns);
- capacitance on SRAM read data pins: seven W1 `dout0` pins up to 59.88
  fF against 27.56 fF on "closure 09522f6" (W1's port-0 pins lie up to 190
  um beyond the rows, which are trimmed at the clk_core sink reach); the
  read buffer rows of `aa86798` to `e035752` took every W1 pin within its
  limit on "pilot ac338bb", where W2 `dout0[6]` (33.38 fF at tt) is left;
  W3 `dout0[15]` (99.46 fF) is within its limit on every later pilot;
- on the layouts of the current flow ("pilot ac338bb", "closure
  cc29778"): setup -0.159 ns at ss (5 endpoints) and hold -0.167 ns (3
  endpoints, both modes) on "closure cc29778", -0.009 ns hold on "pilot
  ac338bb"; clk_core port skew 0.519 and 0.523 ns; 124 slew and 35
  capacitance pins over at ss on "closure cc29778" (88 and 8 on "pilot
  ac338bb"). The placement repair cells that lay inside macro outlines
  are moved out since `227f95d` and `cc29778`, but the misses lie on nets
  whose driver and repeater sit on two sides of a macro or along the
  crowded band above W4, which placement takes as straight runs and the
  ECO repair did not clear (`runs/closure.rst`);
- antenna: 2 nets on "closure 09522f6", clock trunks that end at the small
  input of a tap's delay cell; 0 on its later pilots; 1 on "closure
  cc29778" (`tap_gather_13_far_net`, at a delay cell that the last ECO
  stage added);
- 2 SRAM inputs over 0.5 ns at ss on "closure 09522f6" (W3 `din0[5]`
  0.959 ns, W2 `din0[31]` 0.650 ns); 0 on "closure cc29778" (worst 0.385
  ns);
- rebuilt: the views under `views/` are those of "closure 09522f6"; the
  clean run of the current flow, "closure cc29778", built its own, but its
  layout misses more, so they were not committed;
- release 1.0, which needs SIGNOFF PASS from a `make signoff` of one
  commit; the last verdict, "closure 09522f6", was SIGNOFF FAIL.

Next, in order: merge the trunk reroute of "pilot ed8c0c5" once a full run
has judged it; let the last ECO stage only swap tap delay cells on long
runs, not add them (on "closure cc29778" the one added cell, on
`tap_gather_13`, came 0.51 ns after its estimate and broke the antenna
rule); repair slew and capacitance where a net crosses a macro or the
crowded band above W4 before the ECO stages: "pilot 3972979" (same
branch) repairs the design on the global-route parasitics, which see those
runs (0.809 pF on `u_binner/r2[7]`, which placement takes as a straight
450 um run), and took setup on the extracted detailed routes, before any
ECO, from -7.179 to -1.089 ns (TNS -160.2 to -4.9 ns) and hold at ss from
-0.659 to +0.256 ns, with no ECO run on it yet; then a clean `make signoff`,
`make release-views` from it if it is the better hand-off, and a release
run at that commit.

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
4 h 14 min on this machine at eight and twelve threads beside other runs,
and 41 min of sign-off, on "closure 09522f6"),
builds the views, tries them at a top, runs `signoff run
signoff/rich_pid.toml --record`, and then the project's own checks: clock
figures, gate enables, the SRAM estimate, scan flush, the four-state reset
check, the floorplan check and idle power. Each stage writes its database
under `build/flow/dc20/` and runs again only when the content of one of its
inputs changes. `make release-views` copies the LEF and Liberty models of
the last build into `views/`.
