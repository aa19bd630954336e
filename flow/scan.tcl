source [file join [file dirname [info script]] setup.tcl]

# Every flop becomes its scan twin here, while the chains are stitched by
# location after global placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# scan enable to every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]

set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(sdf|sedf)\w+_\d+$} $master]} {
    incr flops
    incr masters($master)
    [$inst findITerm SCE] connect $scan_enable
  } elseif {[regexp {__(df|edf)\w+_\d+$} $master]} {
    incr plain
  }
}
foreach master [lsort [array names masters]] {
  puts "figure scan_master $master $masters($master)"
}
puts "figure scan_flops $flops"
puts "figure plain_flops $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
write_db $::env(OUTPUT)
