source [file join [file dirname [info script]] setup.tcl]

# The read capture cells, fixed since global placement, are legalized with
# the rest: some overlap a tap cell or a neighbour that repair has resized.
source [file join [file dirname [info script]] capture.tcl]
foreach inst [capture_cells $block $sram] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(OUTPUT)
