if {[catch {read_db $::env(DATABASE)} message]} {
  puts "FAIL cannot read $::env(DATABASE): $message"
  exit 1
}
source [file join [file dirname [info script]] idle_power_names.tcl]

# Verilator rejects a net that shares its name with an instance, as the
# clock tree's taps do, so such nets get a suffix in the written netlist only.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename "${name}_net"]} {
      puts "FAIL cannot rename net $name"
      exit 1
    }
  }
}

write_verilog $::env(NETLIST)
