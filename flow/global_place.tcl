source [file join [file dirname [info script]] setup.tcl]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -density $place_density
write_db $::env(OUTPUT)
