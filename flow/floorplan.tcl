source [file join [file dirname [info script]] setup.tcl]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline on the row and site grid
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {round($die_margin / $site_width) * $site_width}]
set margin_y [expr {round($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure macro_area_um2 %.0f" $macro_area]
puts [format "figure core_um %.2f x %.2f" $core_width $core_height]
puts [format "figure die_um %.2f x %.2f" $die_width $die_height]
puts [format "figure aspect_ratio %.3f" [expr {$core_width / $core_height}]]
puts [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(OUTPUT)
