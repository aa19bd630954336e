# floorplan
# The first floorplan started at 46%. The room for a centre channel of
# 360 um and a column gap of 120 um, which global routing needed, brings it
# to 42%.
set utilization 0.42
set aspect_ratio 1.2
set die_margin 11.0

# macros
set macro_halo 10.0
set west_strip 850.0
set column_gap 120.0
set centre_channel 360.0
set minimum_channel 60.0
set minimum_row 14.0
set bank_orientation {0 MY 1 R0 2 R180 3 MX 4 MY 5 R0 6 R180 7 MX}
set hit_store_orientation MY

# SRAM top edges are kept 0.8 um above a multiple of 6.9 um, which routed
# cleanly, where 2.5 and 3.6 um left overflow at the macro edge.
set sram_top_pitch 6.9
set sram_top_offset 0.8

# pins and routing
set horizontal_edge_layer met2
set vertical_edge_layer met3
set top_signal_layer met4
set pin_sides {
  left {clk_hit hit0_valid hit0_data hit1_valid hit1_data}
  top {clk_core seed_valid seed_data seed_ready}
  right {result_valid result_data result_ready}
  bottom {clk_reg reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata rst_core_n rst_hit_n rst_reg_n scan_clk scan_mode scan_en scan_in scan_out}
}

# clock root
# No clk_core sink may lie more than 3.0 mm from the clk_core pin. Fences
# stop 100 um short of that, since legalizing moves cells a little.
set root_distance 100.0
set sink_reach 2900.0

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.2
set top_strap_width 3.2
set top_strap_pitch 54.4

# taps
set tap_distance 14.0

# read capture registers, from their macro's dout pin
set capture_reach 80.0
# rows in front of a dout pin that the clk_core reach leaves uncovered,
# for the pin's first capture cell only
set read_front_rows 3

# scan
set scan_chains 8
set core_chains 6

# placement
# The gather and the hand-over hold registers share the east half of the
# centre channel. Three-iteration global routes of that placement overflowed
# by 12,400 at a density of 0.55, 9,500 at 0.40 and 5,200 at 0.35.
set place_density 0.35
