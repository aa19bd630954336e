# The clock tree names a buffer after the net that it drives, with the slash
# escaped, and the VCD reader cannot find such an instance from the scope that
# the simulator writes. The netlist and the power session rename them alike.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0 && ![$inst rename [string map {"\\/" "_"} $name]]} {
    puts "FAIL cannot rename $name"
    exit 1
  }
}
