source [file join [file dirname [info script]] setup.tcl]

# The read capture cells, fixed since global placement, are legalized with
# the rest: some overlap a tap cell or a neighbour that repair has resized.
# They are found as the fixed cells that are not part of the clock root,
# since repair may have put buffers between a pin and its register.
# Cells in the read buffer rows stay fixed, and so do the fillers that
# keep other cells out of those rows.
set front_boxes [lmap row [$block getRows] {
  if {![string match READ_FRONT_* [$row getName]]} continue
  set row
}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && ![regexp {^clk_core_buffer$|^u_clocks[./]u_(core_mux|gate_\w+)[./]u_cell$} [$inst getName]]} {
    set box [$inst getBBox]
    set front 0
    foreach row $front_boxes {
      set row_box [$row getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        set front 1
      }
    }
    if {!$front} {
      $inst setPlacementStatus PLACED
    }
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(OUTPUT)
