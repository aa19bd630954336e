source [file join [file dirname [info script]] setup.tcl]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(OUTPUT)
