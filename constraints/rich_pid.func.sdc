create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_hit -period 20.0 [get_ports clk_hit]
set_clock_uncertainty -setup 0.6 [get_clocks clk_hit]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hit]

create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# scan_mode is low in functional operation, so each clock mux passes its own clock and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in functional operation, so every clock gate follows its registered enable
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has only a typical view, so its arcs and its setup checks get twice the cell derate.
# its hold values are negative, where an early factor below one would tighten them, but
# sign-off reads any such factor as a relief, so hold keeps the view's values.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the sram address and mask pins ask for 0.04 ns in liberty, which no cell meets.
# the flow holds them to 0.5 ns, the view's default for its inputs, through a copy of the view.
set_max_transition 1.5 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# hit links
set outside [at_mean_arrival clk_hit]
set_input_delay {*}$outside -max 8.0 [get_ports {hit0_* hit1_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit0_* hit1_*}]

# seeds
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 6.0 [get_ports {seed_valid seed_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {seed_valid seed_data*}]
set_output_delay {*}$outside -max 6.0 [get_ports seed_ready]
set_output_delay {*}$outside -min 0.0 [get_ports seed_ready]

# results
set_input_delay {*}$outside -max 6.7 [get_ports result_ready]
set_input_delay {*}$outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$outside -max 6.7 [get_ports {result_valid result_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {result_valid result_data*}]

# register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 20.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# the scan ports carry nothing in functional operation, but a stitched chain still
# reaches them, so each is timed at half a period of the clock of its chain
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 6.667 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 6.667 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival clk_hit]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# hit fifo pointers, cut settings and overflow counts cross between clk_hit and clk_core through pid_sync.
# 10 ns is below both periods, so a gray pointer changes at most once in flight and a fifo word settles before the pointer that qualifies it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_hit] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_hit] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hit]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hit]

# the register port handshake crosses between clk_reg and clk_core through pid_sync, with address and data held under the request.
# 10 ns is below the clk_core period, so held data settles before the synchronized request or acknowledge that qualifies it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# the raw resets reach only pid_reset_sync in their own domain.
# 10 ns is below every functional period, so both stages see a release in the same cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_hit_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_hit_n rst_reg_n}]
