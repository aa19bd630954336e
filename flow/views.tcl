set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set corners $::env(CORNERS)

# libraries
# The SRAM has only its typical view, so it serves at every corner.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
if {[llength $corners] > 0} {
  define_corners {*}$corners
}
foreach corner $corners {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}

read_db $::env(INPUT)
set block [ord::get_db_block]

proc read_parasitics {} {
  global corners views platform
  if {$::env(PARASITICS) eq "spef"} {
    foreach corner $corners {
      set spef $views/rich_pid.$corner.spef
      sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
      read_spef -corner $corner $spef
    }
    sta::set_path_divider /
  } else {
    puts "views: parasitics estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/rich_pid.lef
  }

  netlist {
    write_verilog $views/rich_pid.v
    write_verilog -include_pwr_gnd $views/rich_pid.pg.v
  }

  spef {
    # routed nets only
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
      }
    }
    if {$unrouted > 0} {
      error "views: $unrouted signal nets have no detailed route, so there are no parasitics to extract"
    }

    # The platform LEF gives no via resistance, so each cut takes the value of
    # the kit's nominal LEF, as the sign-off extraction does.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # slow corner with maximum wire RC, fast with minimum
    set corner [lindex $corners 0]
    set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $views/rich_pid.$corner.spef

    # The layout is flat, so a slash in a net or instance name is no divider.
    # It becomes a bar in the header, or readers look for a module there.
    set spef [open $views/rich_pid.$corner.spef r+]
    while {[gets $spef line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {$line eq "*DIVIDER /"} {
        set divider [expr {[tell $spef] - 2}]
      }
      if {[regexp {^\*\d+ \S*[^\\\s]/} $line] && [info exists divider]} {
        seek $spef $divider
        puts -nonewline $spef "|"
        break
      }
    }
    close $spef
  }

  sdc {
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $views/rich_pid.$::env(MODE).sdc
  }

  model {
    read_parasitics

    # write_timing_model counts a clock port's driving cell into every arc of
    # the model, so the driving cells of the SDC reach only the data inputs.
    rename ::set_driving_cell ::set_driving_cell_of_sdc
    proc ::set_driving_cell {args} {
      set data_inputs [lmap port [all_inputs -no_clocks] {sta::get_full_name $port}]
      set ports {}
      foreach port [sta::get_ports_error ports [lindex $args end]] {
        if {[sta::get_full_name $port] in $data_inputs} {
          lappend ports $port
        }
      }
      if {[llength $ports] > 0} {
        set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
      }
    }

    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set corner [lindex $corners 0]
    write_timing_model -library_name rich_pid_$::env(MODE)_$corner -cell_name rich_pid \
      $views/rich_pid.$::env(MODE).$corner.lib
  }

  default {
    error "views: unknown view $view"
  }
}
