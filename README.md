# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

The picture is the final layout of release 1.0, the clean run "closure
09522f6" (drawn by `make final-picture` from "pilot 99dc1fe", whose final
database is byte-identical to the clean run's): the hit store H and the
binner in the west strip, the weight bank of eight SRAMs in two columns,
and the dense stage in the east strip.

## Release 1.0 and the current flow

The block is **not signed off**. Two layouts are kept:

- **Release 1.0** is the layout of the flow at `09522f6`: its clean run
  "closure 09522f6" built the LEF and Liberty views that were under
  `views/` until `ffd1812` (`git show 21588ff:views/...`), and `git checkout 09522f6 && make signoff` builds that
  layout again. The release was cut on a branch of its own (release
  commit `fcbac1b`, verdict recorded in `955718f`) that is not part of
  this repository; what is kept here is its flow commit, its views and
  its records. The clean run "closure 09522f6" gave **SIGNOFF FAIL**, 26
  checks passed; it failed `rebuilt` only because the views then
  committed were an earlier layout's, and left antenna (2 nets) and
  electrical (8 SRAM read data pins) open. The release run, one `make
  signoff` from a clean checkout of the release commit in one piece, gave
  **SIGNOFF OPEN** (27 passed, `rebuilt` among them; open: antenna and
  electrical): not signed off. Its final database was byte-identical to
  that of "closure 09522f6", so the first figure column below is the
  release run's as well.
- **The current flow** on `main` has changed since (global-route repair
  and trunk reroute, keep-out of repair cells, tap steps, the electrical
  stage with a repeater round, tap trims in the last ECO stage;
  `runs/closure.rst`). Its layout "closure 4f80f92" comes from a clean
  `make signoff` of `4f80f92` that stopped in the electrical stage on a
  script error and was resumed in the same build at `7305419` (the fix)
  from that stage on. Sign-off gave **SIGNOFF FAIL**, 26 passed: every
  check of the layout passed, DRC, LVS, IR, antenna, slack, electrical
  and clocks among them, and clocks and electrical failed only because
  their pending rows were stale, while rebuilt was open on release 1.0's
  views. Its views are now under `views/` and those rows are gone
  (`ffd1812`); on the same build, `signoff run` at `ffd1812` gave SIGNOFF PASS, 30 passed, recorded
  in `runs/closure.rst`. A clean `make signoff` of the current commit in
  one piece has not been run. The own clock figures still miss the
  clk_core insertion and derated skew at ss. Its final layout is drawn in
  `runs/final_4f80f92.png`.

The RTL was frozen at `af61b71`; the one change since (`ef99849`) is
logically equivalent and rests on a setup report. The die is 3,041.06 x
2,537.76 um (7,717,480 um2).

## Targets and results

The first figure column is release 1.0 ("closure 09522f6", a clean
`make signoff`); the second is the current flow ("closure 4f80f92", the
clean run resumed at `7305419` as described above, with the project's
own checks of `make signoff`).

| target | limit | release 1.0 (closure 09522f6) | current flow (closure 4f80f92) |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.075 ns, worst over both modes and three corners | +0.070 ns (record) |
| hold at ss, tt and ff | slack >= 0 | +0.045 ns at ff, the same in both modes | +0.086 ns (record) |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles, bench `workload` | same RTL |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles for a lone track, bench `workload` (isolated tracks); 146 for seeds offered at the track rate, by the scheduling rule (`doc/specification.rst`, Track scheduler), not measured by the bench | same RTL |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,443 logic cells (pilot 4029c83, synthesis) | same netlist |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core | same floorplan |
| global routing | no overflow | 0 | 0 |
| detailed routing, DRC, LVS | no violations | 0 router violations, DRC and LVS passed | 0 router violations, DRC and LVS passed |
| antenna | no net over the ratio | 2 nets, clock trunks at a tap delay cell's small input | 0 |
| slew, capacitance | Liberty and SDC limits | no slew miss; 8 capacitance pins, all SRAM read data: W3 `dout0[15]` 99.46 fF, W1 `dout0` up to 59.88 fF, against 27.56 fF | none at any corner (`electrical` passed) |
| SRAM inputs, transition (own estimate) | <= 0.5 ns | 2 of 531 over at ss (0.959 ns) | 0 of 531 (worst 0.404 ns) |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454) | 95.5% |
| clk_core insertion | <= 3.5 ns | 3.582 ns nominal, 3.761 ns late at ss; 2.051 and 2.153 ns at tt, 1.388 and 1.457 ns at ff | 3.899 ns nominal, 4.094 ns late at ss; 2.204 and 2.314 ns at tt, 1.492 and 1.567 ns at ff |
| clk_core skew | <= 0.6 ns | 0.440 ns nominal, 0.723 ns derated at ss; 0.236 and 0.401 ns at tt, 0.157 and 0.267 ns at ff | 0.407 ns nominal, 0.722 ns derated at ss; 0.219 and 0.399 ns at tt, 0.160 and 0.281 ns at ff |
| clk_core port skew (`signoff`) | <= 0.5 ns | 0.241 ns at ss | within 0.5 ns (`clocks` passed) |
| regional gates from the clk_core port | <= 0.8 ns | 0.606 ns late at ss, 0.332 ns at tt, 0.224 ns at ff | 0.606 ns late at ss |
| gate enables | slack >= 0 at ss and ff | every gate met, `make gate-enables` | every gate met |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.803 ns, 0.459 ns (0.636 ns derated) at ss; met at tt and ff | 2.765 ns, 0.130 ns (0.320 ns derated) at ss |
| idle standard-cell power | <= 15% of full load | 5.46% (4.71 of 86.25 mW, typical corner, extracted parasitics), `scripts/idle_power.sh` | 5.72% (5.05 mW idle) |
| scan shift | every chain flushes | eight chains flush in simulation of the final netlist (2,882 cycles), `scripts/scan_flush.sh` | eight chains flush (2,882 cycles) |
| static IR drop | <= 3% per rail | passed (`ir`, 2 of 2 items), estimate on the typical-only SRAM model | passed (`ir`, 2 of 2 items) |
| full-load power | | 73.27 mW at tt, estimate (SRAMs at 6 mW each) | 73.75 mW (record) |
| top check of the views | port slack at ss and ff in both modes agrees with the block | passed, `make top-check` | passed |
| sign-off in both modes | SIGNOFF PASS | release run: SIGNOFF OPEN, 27 passed; open: antenna, electrical | SIGNOFF FAIL, 26 passed; clocks and electrical failed only on stale pending rows, rebuilt open on release 1.0's views (rows and views since updated, `ffd1812`); `signoff run` at `ffd1812` on the same build: SIGNOFF PASS, 30 passed |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, coverage passed, mutants passed; gate-level runs on the final netlist passed | same RTL and bench; CI runs them |

## Status

Closed:

- specification, interface, clocking, floorplan, clock tree, integration
  notes and the design review table (`doc/`);
- bit-exact reference model with 32 tests and 380 golden tracks per column
  count (`model/`, `tests/cases/`);
- full RTL at DENSE_COLUMNS = 20 and the twelve-run testbench, all passing,
  with coverage and mutants in CI;
- constraints for the `func` and `shift` modes, with the SRAM's setup
  checks derated and its inputs held to 0.5 ns in the flow;
- the flow to GDS (`make final`): capture cells of both SRAM ports placed by
  script, global routing with no overflow, clock trunks kept on met3 and
  met4 and a design repair on global-route parasitics (`5_1`), two ECO
  stages on extracted parasitics (the last one runs its clock steps, then
  shift hold, then the functional repair and the antenna rounds), and an
  electrical stage (`5_5`: a buffer beside each weak driver, then a
  repeater halfway along each net still over its limit); trim cells behind
  the tap delay cells in the last ECO stage, which leave the clock runs as
  routed; stages that repeat byte for byte, with stamps
  that cover both SDCs, the kit's views and the tool version
  (`runs/determinism.rst`; the clean run "closure ffa31bb" was byte-identical
  to its pilot at every stage compared);
- hand-off views (`make views`), the LEF and Liberty models of "closure
  4f80f92" under `views/` (release 1.0's, from "closure 09522f6",
  are those before `ffd1812`), and a top check of them (`make top-check`);
- on release 1.0: setup and hold in both modes at every corner, every slew
  limit, clock pin slew and port skews, the tap rule, DRC, LVS and IR;
- on the current flow ("closure 4f80f92", resumed at `7305419`): every
  check of sign-off's layout, timing and electrical groups, DRC, LVS, IR,
  antenna, slack in both modes at every corner, slew and capacitance, the
  clk_core port skew and the clock pin slew, and the SRAM input
  transitions; sign-off failed it only on stale pending rows and the old
  views, both since updated;
- own scripts: clock figures with a latency table per corner and mode,
  regional gate enables, an SRAM timing estimate with input transitions,
  idle power, scan flush, four-state reset check and floorplan check with
  the read capture placement; each was seen to fail on a bad input.

Open (the current flow's misses each have a row in `signoff/pending`,
release 1.0's below with their figures):

- SIGNOFF PASS itself: no clean `make signoff` of the current commit in
  one piece has been run. "closure 4f80f92" was resumed after a script
  error, and its views and pending rows were updated after its verdict;
  `signoff run` at `ffd1812` on that same build gave SIGNOFF PASS (30
  passed, `runs/closure.rst`), not yet a clean run in one piece;
- the clk_core tree at ss (own clock figures): insertion 3.899 ns nominal
  and 4.094 ns late against 3.5 ns, derated skew 0.722 ns against 0.6 ns
  and band high edge 3.899 ns against 3.2 ns on "closure 4f80f92" (release
  1.0: 3.582, 3.761, 0.723 and 3.582 ns). The nominal skew (0.407 ns) and
  the port skew now pass. The last stage trims every tap up to the latest
  tap as the first ECO stage leaves it (3.968 ns on its estimate, 0.185 ns
  after that stage's target, since its delay cell swaps route the far runs
  again), and the derates on an insertion of 3.5 to 3.9 ns add about
  0.3 ns to the nominal skew. tt and ff pass every clock key;
- on release 1.0: antenna (2 clock trunk nets) and electrical (8 SRAM read
  data pins over their capacitance limit).

Next: a clean `make signoff` of the current commit in one piece, which
should give SIGNOFF PASS if the stages repeat as they did (the databases
of "closure 4f80f92" up to global routing were byte-identical to those of
a run of `7a29b65`), and from it a release; a shorter clk_core tree for
the insertion and derated skew targets: first ECO stage choices that do
not reroute the far runs, and fewer or faster stages on the latest paths.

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
