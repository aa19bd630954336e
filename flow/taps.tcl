source [file join [file dirname [info script]] setup.tcl]

tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $minimum_row
global_connect

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
puts "figure taps $taps"
puts "figure rows [llength [$block getRows]]"
write_db $::env(OUTPUT)
