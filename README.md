# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

## Targets and results

No layout of the current flow has been signed off. The figures below come
from "trial c0263d8" (`runs/closure.rst`), the best routed layout so far:
the placement, clock tree and routing of the first full pass (a clean
checkout at `7759872`, the same databases as "final 95561f4"), then both
ECO stages of the closure flow (`5_3_eco` by the scripts of `8e9ef6b`,
`5_4_eco_final` by those of `c0263d8`), fill, GDS, views and sign-off at
`c0263d8`. `signoff` 1.6d gave it **SIGNOFF OPEN**: 25 checks passed;
antenna, slack and electrical are open on the pending list, and rebuilt
was open only until its views were committed. The block is **not signed
off**. A `make signoff` of the closure flow from a clean checkout was
stopped in global routing for time (842 of overflow, `runs/closure.rst`),
so the flow at `HEAD`, which also places the SRAM capture cells by script
and carries a one-line hit store change, has no routed layout yet. The RTL
was frozen at `af61b71`; the one change since (`ef99849`) is logically
equivalent and rests on a setup report. The die is 3,041.06 x 2,537.76 um
(7,717,480 um2).

| target | limit | measured | run |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.137 ns in `func`, +1.351 ns in `shift`; +3.254 ns at tt, +4.425 ns at ff | trial c0263d8, `signoff` |
| hold at ss and ff | slack >= 0 | `func`: +0.312 ns at ss, +0.094 ns at tt, +0.030 ns at ff; `shift`: +0.057 ns at ss, +0.009 ns at tt, -0.031 ns at ff (42 endpoints, a FIFO crossing of `u_ingest1`) | trial c0263d8, `signoff` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, trial c0263d8 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, trial c0263d8 |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,406 logic cells (98,443 at `HEAD`) | trial c0263d8, `signoff`; `HEAD` synthesis in `runs/closure.rst` |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core | dc20, eb3fcc6 |
| global routing | no overflow | 0 overflow for the trial's placement; 842 for the placement at `HEAD` | clean checkout `7759872`; closure run |
| detailed routing, DRC, LVS | no violations | 0 router violations, 0 DRC markers, LVS passed; 3 nets over the antenna ratio | trial c0263d8, `signoff` |
| slew, capacitance | Liberty and SDC limits | 6 pins over 1.5 ns at ss (W6 data inputs, worst 1.711 ns); W1 `dout0` up to 53.24 fF against 27.56 fF | trial c0263d8, `signoff` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | trial c0263d8 |
| clk_core insertion | <= 3.5 ns | 3.412 ns nominal, 3.583 ns late at ss_100C_1v60; 1.967 ns at tt, 1.332 ns at ff | trial c0263d8 |
| clk_core skew | <= 0.6 ns | 0.378 ns nominal, 0.648 ns derated at ss; 0.250 ns at tt, 0.172 ns at ff | trial c0263d8 |
| regional gates from the clk_core port | <= 0.8 ns | 0.608 ns late at ss, 0.333 ns at tt, 0.225 ns at ff | trial c0263d8 |
| gate enables | slack >= 0 at ss and ff | every gate met, worst +6.698 ns setup at ss and +1.190 ns hold at ff (`runs/gate_enables.rst` method, `doc/integration.rst` figures) | trial c0263d8, `make gate-enables` |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.773 ns, 0.332 ns (0.513 ns derated) at ss; met at tt and ff | trial c0263d8 |
| idle standard-cell power | <= 15% of full load | 5.86% (4.77 of 81.27 mW, typical corner, extracted parasitics) | trial c0263d8, `scripts/idle_power.sh` |
| scan shift | every chain flushes | eight chains flush in simulation of the final netlist | trial c0263d8, `scripts/scan_flush.sh` |
| static IR drop | <= 3% per rail | 0.05% (0.893 mV), estimate on the typical-only SRAM model at 6 mW a macro | trial c0263d8, `signoff` |
| full-load power | | 73.29 mW at tt, estimate (SRAMs at 6 mW each) | trial c0263d8, `signoff` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; antenna, slack (shift hold at ff), electrical open | trial c0263d8, `signoff` 1.6d |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, coverage passed, mutants passed; gate-level runs of all twelve tests on the final netlist pass | trial c0263d8, `signoff` |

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
- the flow to GDS (`make final`) with two ECO stages on extracted
  parasitics, the second of which repairs shift hold, slew, capacitance,
  setup and hold after the antenna rounds and balances the clock taps on
  the final routes; estimates fitted to extraction; stage stamps that cover
  both SDCs, the kit's views and the tool version (`runs/determinism.rst`);
- hand-off views (`make views`), the committed LEF and Liberty models under
  `views/` compared by sign-off, and a trial of them at a top
  (`make top-check`);
- own scripts: clock figures with a latency table per corner and mode,
  regional gate enables, an SRAM timing estimate with input transitions,
  idle power, scan flush, four-state reset check and floorplan check with
  the read capture placement; each was seen to fail on a bad input.

Open:

- no layout of the flow at `HEAD` yet: its placement overflows global
  routing in the centre channel (842), and the antenna iterations of the
  global route stage then took over an hour; probes that undo the capture
  placement, the fitted RC or the SRAM input limit one at a time still
  overflow (`runs/closure.rst`);
- on trial c0263d8: shift hold at ff (-0.031 ns, its shift repair was
  skipped by a faulty test, fixed in `f1a827f`), 3 antenna nets, 6 slew
  pins on W6 data inputs, W1 `dout0` load, and 113 SRAM inputs over 0.5 ns
  of transition (`scripts/sram_estimate.tcl`);
- the derated clock figures at ss: insertion 3.583 ns, skew 0.648 ns,
  clk_hit skew 0.513 ns, band edge 3.412 ns; global routing puts some trunk
  runs on met1 and met2 (`runs/clock_layers.rst`);
- release 1.0 has not been made: it needs a clean run of one commit that
  builds the committed views.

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
