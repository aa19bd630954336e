source [file join [file dirname [info script]] setup.tcl]

# The east strip fence has served global placement. The detailed placer
# treats it as exclusive, which would strand the buffers that repair adds
# there, and it crashes on a fenced tie cell that repair_tie_fanout removes.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] keepout.tcl]

# The mode pins are constants in the func constraints, and repair_design
# leaves constant nets alone. They are freed here so that their trees get
# buffered like any other net.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
pull_out_of_macros design
# the moved cells' nets are repaired again where the move left a violation
estimate_parasitics -placement
repair_design
pull_out_of_macros design_again

# setup at the slow corner, back under the func constraints
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
pull_out_of_macros setup
estimate_parasitics -placement

report_design_area
write_db $::env(OUTPUT)
