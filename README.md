# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![placed layout](runs/placed.png)

## Targets and results

Figures come from the runs named in the last column, at the commits named
there. Nothing has been routed yet, so no figure is a sign-off figure and the
block is **not signed off**.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 after routing | -0.069 ns WNS, -0.088 ns TNS at placement, ideal clocks | dc20, 32909e8 |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, da85271 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, da85271 |
| cells | about 37,000 | 98,399 logic cells (629,329 um2) at DENSE_COLUMNS = 20 | r1, 160671a |
| utilization at the floorplan | 46%, 1.2:1 | 46.0%, 2,884 x 2,404 um core; 48.9% placed | dc20, 32909e8 |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,457, by netlist before the tree) | dc20, 32909e8 |
| clk_core insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.885 to 3.209 ns (3.369 ns late), skew 0.323 ns (0.574 ns derated) at ss_100C_1v60, placement parasitics; met at every corner | cts3, c6faca7 |
| regional gates from the clk_core port | <= 0.8 ns | 0.620 ns at ss_100C_1v60 | cts3, c6faca7 |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.667 ns, 0.283 ns (0.460 ns derated) at ss_100C_1v60 | cts3, c6faca7 |
| idle standard-cell power | <= 15% of full load | not measured | |
| static IR drop | <= 3% per rail | not measured | |
| sign-off in both modes | SIGNOFF PASS | not run (routing not done) | |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passed; 28 of 30 and 19 of 20 caught (26 of 30 and 14 of 20 with `--seed 2`) | `signoff run --only lock,design,bench,mutants,coverage`, 50ba059 |

## Status

Closed:

- specification, interface, clocking, integration notes and the design
  review table with seventeen findings (`doc/`);
- bit-exact reference model with 32 tests and 380 golden tracks per column
  count (`model/`, `tests/cases/`);
- full RTL at DENSE_COLUMNS = 20 and the twelve-run testbench, all passing,
  with coverage and mutants above their bars;
- constraints for the `func` and `shift` modes;
- the flow through detailed placement (`make place`), with placed WNS within
  the 0.67 ns allowed at this stage;
- CI (`.ci/run`, about 12 minutes on this machine);
- sign-off's `size`, `structure`, `crossings` and `gatesim` pass on the
  synthesized and placed netlists of `dc20` (`runs/logic_dc20.rst`).

Open:

- the cell count is 2.7 times the planned 37,000 (`runs/synthesis.rst`);
  `signoff/pending` lists it;
- the clock tree of `cts3` (`runs/cts3.rst`, `doc/clock_tree.rst`) meets
  every clock target with placement parasitics, but is not yet measured
  after routing, and misses the plan's own band edge of 3.2 ns by 9 ps;
  slow setup after the tree is -0.064 ns; global routing has not converged
  (86,495 of overflow on `cts3` after 30 iterations, in the centre channel
  of the bank, where the placement of `dc20` already overflowed by 32,789,
  `runs/placement_dc20.rst`);
- detailed routing, GDS, the hand-off views and the full sign-off have not
  run, so nothing is signed off;
- the SEEDS counter path from `seed_valid` failed by 0.069 ns at the
  placement of `dc20`; `af61b71` counts from a registered accept, and has
  not been placed yet;
- the own clock check (`scripts/clock_figures.tcl`) runs on the tree with
  placement parasitics only; the idle-power script is not written yet; the scan flush
  (`make scan-flush`) passes on the placed database of `dc20` (eight chains,
  1,409 flops at most) and has not run after a clock tree;
- RTL freeze has not been declared, so the outline still follows synthesis.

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
