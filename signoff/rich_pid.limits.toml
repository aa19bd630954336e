kind = "block"
kit = "sky130hd"
cells = 74000                      # size check ceiling: 1.5 times this, 111,000 synthesized cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4; met5 carries power only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each SRAM at full rate, no characterized power

[timing]
max_delay_ns = 10.0                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_hit"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_track_interval_cycles"   # FIGURE track_interval_cycles, back-to-back tracks of 64 window hits
max = 64

[[goal]]
figure = "bench_latency_cycles"          # FIGURE latency_cycles, worst seed-to-result over isolated tracks
max = 150

[[goal]]
figure = "die_area_um2"                  # outline fixed at RTL freeze: 3,041.06 x 2,537.76 um
max = 7717481
