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
there (records in `runs/signoff_clean.rst`). "final 95561f4" is the final
layout: `make signoff` at `95561f4` from the ECO stage on, with the stage
databases up to detailed routing of a clean checkout of the same flow
(their stamps match). `signoff` gave it **SIGNOFF OPEN** (25 checks
passed; antenna, slack and electrical open, each on the pending list; the
lock is not applicable in a clone), so the block is **not signed off**.
Since then the flow, the hit store RTL (one select moved off the merge
path), the SRAM timing basis and the estimates have changed for closure
(`runs/closure.rst`); no layout of `HEAD` has been through sign-off yet,
so the figures below describe the layout of `95561f4`. "clean 7759872" is `make signoff` from a clean checkout
in one piece with an earlier ECO stage (SIGNOFF FAIL). The RTL is frozen at
`af61b71`, with a die of 3,041.06 x 2,537.76 um (7,717,480 um2).

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | -0.193 ns in `func` (154 endpoints, hit store merge to bucket table, -10.53 ns in all); `shift` recovery met; +3.258 ns at tt, +4.401 ns at ff | final 95561f4, `signoff` |
| hold at ss and ff | slack >= 0 | `func`: +0.170 ns at ss, +0.010 ns at tt, +0.002 ns at ff; `shift`: met at ss, -0.064 ns at tt (2 endpoints) and -0.051 ns at ff (37 endpoints, `scan_in[0]` to the register port) | final 95561f4, `signoff` |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles | bench `workload`, final 95561f4 |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles | bench `workload`, final 95561f4 |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,406 logic cells | final 95561f4, `signoff` |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core; 44.8% placed | dc20, eb3fcc6; clean checkout |
| global routing | no overflow | 0 overflow, 28.15% of met1 to met4 used | clean checkout, `5_1` |
| detailed routing, DRC, LVS | no violations | 0 router violations, 0 DRC markers, LVS passed; 4 nets over the antenna ratio | final 95561f4, `signoff` |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454), `scripts/clock_figures.tcl` | final 95561f4 |
| clk_core insertion | <= 3.5 ns | 3.657 ns (3.840 ns late) at ss_100C_1v60, 2.086 ns at tt, 1.383 ns at ff, extracted parasitics | final 95561f4 |
| clk_core skew | <= 0.6 ns | 0.626 ns (0.908 ns derated) at ss, 0.371 ns (0.532 ns derated) at tt, 0.224 ns (0.331 ns derated) at ff | final 95561f4 |
| regional gates from the clk_core port | <= 0.8 ns | 0.608 ns late at ss_100C_1v60, 0.333 ns at tt, 0.225 ns at ff | final 95561f4 |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.776 ns, 0.333 ns (0.516 ns derated) at ss; met at tt and ff | final 95561f4 |
| idle standard-cell power | <= 15% of full load | 5.88% (4.77 of 81.04 mW, typical corner, extracted parasitics) | final 95561f4, `scripts/idle_power.sh` |
| static IR drop | <= 3% per rail | 0.05% (0.893 mV), estimate on the typical-only SRAM model at 6 mW a macro | final 95561f4, `signoff` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed (clocks, drc, lvs, routing and gatesim among them); antenna (4 nets), slack and electrical (119 slew pins over 1.5 ns at ss) open | final 95561f4, `signoff` 1.6d |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, 99.6% lines and 99.1% branches, mutants passed; gate-level runs of all twelve tests on the final netlist pass | final 95561f4, `signoff` |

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
  clock delays, tie cells, design repair, reset chain splits, setup and
  hold repair, antenna rounds each in a session of its own), fill and GDS
  (`make final`), hand-off views (`make views`) and `make signoff`, which
  rebuilds the level and runs `signoff` and the project's own scripts
  (`scripts/signoff.sh`);
- `make signoff` from a clean checkout ran to its verdict at `7759872`,
  and at `95561f4` from the ECO stage on over a clean checkout's routed
  database (`runs/signoff_clean.rst`);
- own scripts: clock figures with the gated fraction
  (`scripts/clock_figures.tcl`), idle power (`scripts/idle_power.sh`),
  scan flush, four-state reset check, floorplan check; each was seen to
  fail on a bad input; on the final layout idle power (5.88%), the scan
  flush (eight chains), the gated fraction (95.5%), the reset check and
  the floorplan check pass, and the clock figures fail at the slow corner;
- `signoff`'s clock checks (port skew in both modes, clock pin slew) pass;
- hand-off views (`make views` into `build/views`): GDS, abstract LEF,
  netlists with and without supplies, SPEF and Liberty models at each
  corner, and the SDC of each mode, the models one corner a session.

Open:

- sign-off: `signoff` leaves antenna (4 nets), electrical (119 slew and 13
  capacitance pins at ss, 45 slew pins at tt, SRAM output capacitance at
  tt and ff) and slack open (rows in `signoff/pending`);
- setup at the slow corner (-0.193 ns, hit store), and hold in `shift` at
  tt and ff on `scan_in[0]` into the register port (-0.064 and -0.051 ns);
- the clock tree misses insertion (3.657 ns), skew (0.626 ns, 0.908 ns
  derated) and the plan's band at the slow corner, and the derated
  clk_hit skew by 16 ps (`doc/clock_tree.rst`);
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
