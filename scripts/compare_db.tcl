set examples 5

foreach name {FIRST SECOND} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL cannot read $name"
    exit 1
  }
}

proc open_database {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL cannot read $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

set first [open_database $::env(FIRST)]
set second [open_database $::env(SECOND)]

set differences [dict create]
proc differ {kind name detail} {
  global differences examples
  dict lappend differences $kind $name
  if {[llength [dict get $differences $kind]] <= $examples} {
    puts "differ $kind $name: $detail"
  }
}

proc instance_key {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

proc connections {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Wires are compared entry by entry in their raw encoding. Entries that
# hold an object id (pin, block via) are replaced by the object's name,
# since ids change with any insertion and would mark unchanged wires.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set block [$net getBlock]
  set key {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    # opcodes 7, 9 and 10 hold a block via, a pin and a port
    switch [expr {$opcode & 0x1f}] {
      7 {
        set data [[odb::dbVia_getVia $block $data] getName]
      }
      9 {
        set iterm [odb::dbITerm_getITerm $block $data]
        set data [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      10 {
        set data [[odb::dbBTerm_getBTerm $block $data] getName]
      }
    }
    lappend key [list $opcode $data]
  }
  return $key
}

proc guide_key {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc special_key {net} {
  set key {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
      lappend key [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return [lsort $key]
}

# block
foreach {label method} {die getDieArea core getCoreArea} {
  set boxes [lmap block [list $first $second] {
    set box [$block $method]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {[lindex $boxes 0] ne [lindex $boxes 1]} {
    differ block $label "[lindex $boxes 0] against [lindex $boxes 1]"
  }
}

# instances
set instance_count 0
foreach inst [$first getInsts] {
  incr instance_count
  set other [$second findInst [$inst getName]]
  if {$other eq "NULL"} {
    differ instance_missing [$inst getName] "only in the first"
    continue
  }
  set key [instance_key $inst]
  set other_key [instance_key $other]
  if {$key ne $other_key} {
    differ instance [$inst getName] "$key against $other_key"
  }
}
foreach inst [$second getInsts] {
  if {[$first findInst [$inst getName]] eq "NULL"} {
    differ instance_missing [$inst getName] "only in the second"
  }
}

# nets
set net_count 0
foreach net [$first getNets] {
  incr net_count
  set name [$net getName]
  set other [$second findNet $name]
  if {$other eq "NULL"} {
    differ net_missing $name "only in the first"
    continue
  }
  if {[$net getSigType] ne [$other getSigType] || [$net isSpecial] != [$other isSpecial]} {
    differ net_type $name "[$net getSigType] against [$other getSigType]"
  }
  if {[connections $net] ne [connections $other]} {
    differ connection $name "[llength [connections $net]] against [llength [connections $other]] pins"
  }
  set key [wire_key $net]
  set other_key [wire_key $other]
  if {$key ne $other_key} {
    differ wire $name "[llength $key] against [llength $other_key] wire entries"
  }
  if {[guide_key $net] ne [guide_key $other]} {
    differ guide $name "[llength [guide_key $net]] against [llength [guide_key $other]] guides"
  }
  if {[$net isSpecial] && [special_key $net] ne [special_key $other]} {
    differ special_wire $name "special wiring differs"
  }
}
foreach net [$second getNets] {
  if {[$first findNet [$net getName]] eq "NULL"} {
    differ net_missing [$net getName] "only in the second"
  }
}

# verdict
puts "figure compared_instances $instance_count"
puts "figure compared_nets $net_count"
if {$instance_count == 0 || $net_count == 0} {
  puts "FAIL nothing to compare"
  exit 1
}
set total 0
foreach kind {block instance_missing instance net_missing net_type connection wire guide special_wire} {
  set count [expr {[dict exists $differences $kind] ? [llength [dict get $differences $kind]] : 0}]
  puts "figure differ_$kind $count"
  incr total $count
}
if {$total > 0} {
  puts "FAIL $total differences"
  exit 1
}
puts "PASS databases match"
