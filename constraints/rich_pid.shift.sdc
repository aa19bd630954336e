create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_mode is high during shift, so every clock mux passes scan_clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high during shift, so every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# the tester drives and strobes the functional ports on scan_clk during shift, with the scan budget
set_input_delay {*}$outside -max 20.0 [get_ports {hit0_* hit1_* seed_valid seed_data* result_ready reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit0_* hit1_* seed_valid seed_data* result_ready reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 20.0 [get_ports {seed_ready result_valid result_data* reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {seed_ready result_valid result_data* reg_ack reg_rdata*}]

# the bypass in pid_reset_sync hands each raw reset to every flop of its domain during shift.
# 10 ns, a quarter of the scan_clk period, keeps the functional bound on that reset tree.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_hit_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_hit_n rst_reg_n}]
