# rich_pid

`rich_pid` is the ring-imaging Cherenkov particle-ID classifier of one detector
quadrant of the trigger chip. It stores photon hits from two links in a
time-bucketed ring buffer, bins the hits of each track seed's time window by
squared radius and time residual, accumulates a 32-channel INT8 first layer
over the ring, and scores the e, pi, K and p hypotheses with two INT8 dense
layers. It is built in sky130hd (`sky130_fd_sc_hd`) at 75 MHz with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout](runs/final.png)

The picture is the final layout of the clean run "closure d98b4e4"
(`make final-picture`): the hit store H and the binner in the west strip,
the weight bank of eight SRAMs in two columns, and the dense stage in the
east strip.

## Status

Every figure below comes from "closure d98b4e4", one `make signoff` from a
clean checkout of `d98b4e4` in one piece (record in `runs/closure.rst`,
`runs/signoff.csv`), unless the row names another run. Later commits change
documents, run records and the texts of the pending rows only. `.ci/run`
passed (6 of 6) from a clean clone at `2ba6527`.

- `signoff` gives **SIGNOFF PASS** on that run: 29 checks passed, both
  modes, every corner (not applicable: lock, frozen, levels, faults,
  record). The views under `views/` are byte-identical to the ones that the
  run built.
- The project's own clock figures still miss four clk_core targets at ss,
  each in `signoff/pending` with its cause and attempts, so the block is not
  done by the requirements' measure (SIGNOFF PASS and every own script
  passing). Every other own script passes.

| target | limit | result |
|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.070 ns, worst over both modes and three corners |
| hold at ss, tt and ff | slack >= 0 | +0.086 ns |
| track interval, back-to-back 64-hit tracks | <= 64 cycles | 64 cycles, bench `workload` |
| latency, seed to result at 64 hits | <= 150 cycles | 145 cycles for a lone track, bench `workload` (isolated tracks); 146 for seeds offered at the track rate, by the scheduling rule (`doc/specification.rst`, Track scheduler), not measured by the bench |
| cells | about 37,000 estimated, corrected to 98,400 at DENSE_COLUMNS = 20 (`doc/specification.rst`) | 98,443 logic cells, 103,201 synthesized |
| utilization at the floorplan | 46% start, 1.2:1 | 42.0% (started at 46%, widened for routing), 3,018.98 x 2,516.00 um core |
| global routing | no overflow | 0 |
| detailed routing, DRC, LVS | no violations | 0 router violations, DRC and LVS passed |
| antenna | no net over the ratio | 0 |
| slew, capacitance | Liberty and SDC limits | none at any corner (`electrical`, 19 of 19) |
| SRAM inputs, transition (own estimate) | <= 0.5 ns | 0 of 531 over (worst 0.404 ns at ss) |
| clk_core flops behind a regional gate | >= 90% | 95.5% (8,075 of 8,454) |
| clk_core insertion | <= 3.5 ns | **missed**: 3.899 ns nominal, 4.094 ns late at ss; 2.204 and 2.314 ns at tt, 1.492 and 1.567 ns at ff |
| clk_core skew | <= 0.6 ns | nominal 0.407 ns at ss; derated **0.722 ns at ss, missed**; 0.219 and 0.399 ns at tt, 0.160 and 0.281 ns at ff |
| clk_core band | 2.85 to 3.2 ns at ss | 3.492 to **3.899 ns, high edge missed** |
| clk_core port skew (`signoff`) | <= 0.5 ns | passed (`clocks`, 16 of 16) |
| regional gates from the clk_core port | <= 0.8 ns | 0.606 ns late at ss |
| gate enables | slack >= 0 at ss and ff | every gate met, `make gate-enables` |
| clk_hit insertion, skew | <= 3.0 ns, <= 0.5 ns | 2.765 ns, 0.130 ns (0.320 ns derated) at ss |
| full-load power (estimate) | | 179.10 mW at tt in func, over the back-to-back 64-hit tracks of the workload run: 91.74 mW SRAM (typical-only view and 6 mW per SRAM), 87.35 mW standard cells |
| static IR drop (estimate) | <= 3% per rail | 0.071% (1.28 mV) on VSS, 0.058% (1.04 mV) on VDD, at that power |
| idle standard-cell power | <= 15% of full load | 5.72%: 5.05 mW idle against 88.33 mW, the standard-cell power at full load that `scripts/idle_power.sh` measures over 1,400 cycles of back-to-back tracks (typical corner, extracted parasitics); 5.78% of the 87.35 mW above |
| scan shift | every chain flushes | eight chains flush in simulation of the final netlist (2,882 cycles), `scripts/scan_flush.sh` |
| top check of the views | port slack at ss and ff in both modes agrees with the block | passed, `make top-check` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 17 of 17 bench items, coverage and mutants passed; gate-level runs on the final netlist passed |

Power and IR figures rest on the SRAM's typical-only view and on the 6 mW
per SRAM that the limits give, so they are estimates.

Closed: the specification, interface, clocking, floorplan, clock tree,
constraints, integration notes and design review (`doc/`); the reference
model and its golden cases; the RTL at DENSE_COLUMNS = 20 and the
twelve-run testbench with coverage and mutants in CI; constraints for the
`func` and `shift` modes; the flow to GDS with its ECO stages
(`runs/closure.rst`), whose stages repeat byte for byte
(`runs/determinism.rst`); the hand-off views and their top check; every
check of `signoff`.

Open:

- the clk_core tree at ss (own clock figures): insertion 3.899 ns nominal
  and 4.094 ns late against 3.5 ns, derated skew 0.722 ns against 0.6 ns,
  band high edge 3.899 ns against 3.2 ns. The last ECO stage trims every tap
  up to the latest tap as the first ECO stage leaves it (3.968 ns on its
  estimate), and the latest paths cross at least nine cell stages from the
  port (`doc/clock_tree.rst`). tt and ff meet every clock key.

Next: a shorter clk_core tree for those four keys (first ECO stage choices
that do not reroute the far runs, fewer or faster stages on the latest
paths), then a clean `make signoff` again.

An earlier layout, release 1.0 (the flow at `09522f6`, run "closure
09522f6", SIGNOFF OPEN), is described in `runs/closure.rst`; its views are
those under `views/` before `ffd1812`.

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
3 h 52 min on this machine at eight and twelve threads, alone, and 35 min
of sign-off, on "closure d98b4e4"),
builds the views, tries them at a top, runs `signoff run
signoff/rich_pid.toml --record`, and then the project's own checks: clock
figures, gate enables, the SRAM estimate, scan flush, the four-state reset
check, the floorplan check and idle power. Each stage writes its database
under `build/flow/dc20/` and runs again only when the content of one of its
inputs changes. `make release-views` copies the LEF and Liberty models of
the last build into `views/`.
