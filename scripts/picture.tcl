read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES) w]

proc box_line {out kind group box} {
  global dbu
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $out die die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro macro [$inst getBBox]
    set clock [$inst findITerm clk0]
    box_line $out pin clk0 [$clock getBBox]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set group other
    regexp {^(u_\w+)/} [$inst getName] -> group
    box_line $out cell $group [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin port [$bpin getBBox]
  }
}
close $out
