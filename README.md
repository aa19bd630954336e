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
there. "dc20 final" is the layout of `runs/signoff_dc20.rst`: placement of
`eb3fcc6`, clock tree of `6d45e29`, ECO stage of `594bd9f`. `signoff` gave
it **SIGNOFF FAIL** (antenna, slack, clocks, electrical), so the block is
**not signed off**. The RTL is frozen at
`af61b71`, with a die of 3,041.06 x 2,537.76 um (7,717,480 um2).

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | -0.551 ns in `func` (16 endpoints, hit store `window_start` to `range_start`); -0.698 ns recovery in `shift`; +3.297 ns at tt, +4.359 ns at ff | dc20 final, `signoff` |
| hold at ss and ff | slack >= 0 | `func`: +0.308 ns at ss, +0.026 ns at ff; `shift`: -1.620 ns at ss, -0.750 ns at ff (89 to 95 endpoints) | dc20 final, `signoff` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, da85271 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, da85271 |
| cells | about 37,000 | 98,406 logic cells (629,190 um2) at DENSE_COLUMNS = 20 | dc20, eb3fcc6 |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core; 44.8% placed | dc20, eb3fcc6 |
| global routing | no overflow | 0 overflow after 19 iterations, 28.15% of met1 to met4 used | dc20, 4th routed tree (6d45e29) |
| detailed routing, DRC, LVS | no violations | 0 router violations, 0 DRC markers, LVS passed; 13 nets over the antenna ratio | dc20 final, `signoff` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | dc20 final |
| clk_core insertion | <= 3.5 ns | 3.780 ns (3.969 ns late) at ss_100C_1v60, 2.179 ns at tt, 1.477 ns at ff, extracted parasitics; two taps reach above 3.5 ns | dc20 final (tree 6d45e29, ECO 594bd9f) |
| clk_core skew | <= 0.6 ns | 0.912 ns (1.190 ns derated) at ss, 0.558 ns (0.718 ns derated) at tt, 0.379 ns (0.487 ns derated) at ff | dc20 final |
| regional gates from the clk_core port | <= 0.8 ns | 0.608 ns late at ss_100C_1v60 (0.579 ns nominal), 0.333 ns at tt, 0.225 ns at ff | dc20 final |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.775 ns, 0.326 ns (0.510 ns derated) at ss; met at tt and ff | dc20 final |
| idle standard-cell power | <= 15% of full load | 5.89% (4.73 of 80.30 mW, typical corner, extracted parasitics) | dc20 final, `scripts/idle_power.sh` |
| static IR drop | <= 3% per rail | 0.05% (0.893 mV), estimate on the typical-only SRAM model at 6 mW a macro | dc20 final, `signoff` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; antenna, slack, clocks and electrical failed (7,070 pins over the 1.5 ns slew limit at ss) | dc20 final, `signoff` 1.6d |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 of 12 runs; coverage passed; 28 of 30 and 19 of 20 mutants caught (26 of 30 and 14 of 20 with `--seed 2`) | `signoff run --only lock,design,bench,mutants,coverage`, 50ba059 |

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
  stage on the routed database, fill and GDS (`make final`), hand-off
  views (`make views`) and `make signoff`, which rebuilds the level and
  runs `signoff` and the project's own scripts (`scripts/signoff.sh`);
- own scripts: clock figures with the gated fraction
  (`scripts/clock_figures.tcl`), idle power (`scripts/idle_power.sh`),
  scan flush, four-state reset check, floorplan check; each was seen to
  fail on a bad input; on the final layout idle power (5.89%), the scan
  flush (eight chains), the gated fraction (95.5%) and the floorplan check
  pass, and the clock figures fail at the slow corner;
- hand-off views of the final layout (`make views` into `build/views`):
  GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty
  models at each corner, and the SDC of each mode, the models one corner a
  session.

Open:

- sign-off: `signoff` failed antenna, slack, clocks and electrical on the
  final layout (`runs/signoff_dc20.rst`, rows in `signoff/pending`); the
  nets were repaired on placement estimates and need a design repair on
  extracted routes; `make signoff` from a clean checkout has not run to its
  verdict;
- the clock tree misses insertion (3.780 ns) and skew (0.912 ns, 1.190 ns
  derated) at the slow corner on the routed layout, the derated skew at
  the typical corner and the derated clk_hit skew by 10 ps: two taps
  detour around the bank and the taps were balanced on placement
  estimates (`doc/clock_tree.rst`, `runs/routing_dc20.rst`);
- setup at the slow corner: 16 hit store endpoints (`range_start`) at
  -0.551 ns; in `shift`, hold between the register port's request registers
  and their core copies, and the recovery of the hit store's bucket table;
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
