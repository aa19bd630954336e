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

Figures come from the runs named in the last column, at the commits named
there. "clean 7759872" is `make signoff` from a clean checkout
(`runs/signoff_clean.rst`): placement, clock tree and routing of the
checkout's own flow, ECO stage of `51029cc`, final stage of `7759872`.
`signoff` gave it **SIGNOFF FAIL** (antenna, slack, electrical open; clocks
failed only on a stale pending row), so the block is **not signed off**.
The flow at this commit is the flow of that run; a later ECO stage
(`dd3af19`) ended its antenna round with router violations and was taken
back (`runs/signoff_clean.rst`).
The RTL is frozen at `af61b71`, with a die of 3,041.06 x 2,537.76 um
(7,717,480 um2).

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | -1.937 ns in `func` (341 endpoints, weight bank read data to `u_regs`); -0.775 ns recovery in `shift`; +3.262 ns at tt, +4.403 ns at ff | clean 7759872, `signoff` |
| hold at ss and ff | slack >= 0 | `func`: +0.309 ns at ss, +0.029 ns at ff; `shift`: -0.311 ns at ss, -0.135 ns at ff (hit port inputs, 37 to 38 endpoints) | clean 7759872, `signoff` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, da85271 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, da85271 |
| cells | about 37,000 | 98,406 logic cells at DENSE_COLUMNS = 20 | clean 7759872, `signoff` |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core; 44.8% placed | dc20, eb3fcc6 |
| global routing | no overflow | 0 overflow after 19 iterations, 28.15% of met1 to met4 used | dc20, 4th routed tree (6d45e29) |
| detailed routing, DRC, LVS | no violations | 0 router violations, 0 DRC markers, LVS passed; 4 nets over the antenna ratio | clean 7759872, `signoff` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | clean 7759872 |
| clk_core insertion | <= 3.5 ns | 3.607 ns (3.787 ns late) at ss_100C_1v60, 2.066 ns at tt, 1.378 ns at ff, extracted parasitics | clean 7759872 |
| clk_core skew | <= 0.6 ns | 0.576 ns (0.856 ns derated) at ss, 0.351 ns (0.511 ns derated) at tt, 0.219 ns (0.326 ns derated) at ff | clean 7759872 |
| regional gates from the clk_core port | <= 0.8 ns | 0.608 ns late at ss_100C_1v60, 0.333 ns at tt, 0.225 ns at ff | clean 7759872 |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.775 ns, 0.334 ns (0.518 ns derated) at ss; met at tt and ff | clean 7759872 |
| idle standard-cell power | <= 15% of full load | 5.89% (4.77 of 80.99 mW, typical corner, extracted parasitics) | clean 7759872, `scripts/idle_power.sh` |
| static IR drop | <= 3% per rail | 0.05% (0.893 mV), estimate on the typical-only SRAM model at 6 mW a macro | clean 7759872, `signoff` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; antenna, slack and electrical open (581 pins over the 1.5 ns slew limit at ss), clocks failed on a stale pending row | clean 7759872, `signoff` 1.6d |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, 99.6% lines and 99.1% branches; 93.3% of mutants caught (95.0% of control mutants) | clean 7759872, `signoff` |

## Status

Closed:

- specification, interface, clocking, floorplan, clock tree, integration
  notes and the design review table (`doc/`);
- bit-exact reference model with 32 tests and 380 golden tracks per column
  count (`model/`, `tests/cases/`);
- full RTL at DENSE_COLUMNS = 20, frozen at `af61b71`, and the twelve-run
  testbench, all passing, with coverage and mutants in CI;
- constraints for the `func` and `shift` modes;
- the flow to GDS: floorplan, scan, placement, the planned clock trunk,
  global and detailed routing with no overflow and no violations, an ECO
  stage on the routed database (second tap balancing, leaf sizes, scan
  clock delays, tie cells, design, setup and hold repair, antenna rounds),
  fill and GDS (`make final`), hand-off views (`make views`) and
  `make signoff`, which rebuilds the level and runs `signoff` and the
  project's own scripts (`scripts/signoff.sh`);
- `make signoff` from a clean checkout ran to its verdict
  (`runs/signoff_clean.rst`);
- own scripts: clock figures with the gated fraction
  (`scripts/clock_figures.tcl`), idle power (`scripts/idle_power.sh`),
  scan flush, four-state reset check, floorplan check; each was seen to
  fail on a bad input; on the clean-checkout layout idle power (5.89%), the
  scan flush (eight chains), the gated fraction (95.5%), the reset check
  and the floorplan check pass, and the clock figures fail at the slow
  corner;
- `signoff`'s clock checks (port skew in both modes, clock pin slew) pass;
- hand-off views (`make views` into `build/views`): GDS, abstract LEF,
  netlists with and without supplies, SPEF and Liberty models at each
  corner, and the SDC of each mode, the models one corner a session.

Open:

- sign-off: `signoff` left antenna (4 nets), electrical (581 slew and 87
  capacitance pins at ss) and slack open (rows in `signoff/pending`);
- setup at the slow corner (-1.937 ns through buffers that the ECO's
  design repair sized for nets without parasitics), the shift recovery of
  the hit store's bucket table (-0.775 ns) and the hit inputs' hold in
  `shift` (-0.311 ns);
- the clock tree misses insertion (3.607 ns) and the derated skew (0.856
  ns) at the slow corner, and the derated clk_hit skew by 18 ps
  (`doc/clock_tree.rst`);
- the cell count is 2.7 times the planned 37,000 (`runs/synthesis.rst`);
  `signoff/pending` lists it;
- the SRAM read capture registers of port 1 are not held against their
  macros (`doc/floorplan.rst`).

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
