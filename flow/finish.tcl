source [file join [file dirname [info script]] setup.tcl]

# net names
# A net that shares its name with an instance is read back from SPEF as that
# instance's pin, and its parasitics are lost. The ECO stage names its own
# new nets after their cells (tie cells and tap delay cells), so every such
# net takes a suffix here, as eco.tcl does for the routed ones.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "figure nets_renamed $renamed"

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# final database and DEF
set final_dir [file dirname $::env(OUTPUT)]
set def_file [file rootname $::env(OUTPUT)].def
set gds_file [file rootname $::env(OUTPUT)].gds
write_db $::env(OUTPUT)
write_def $def_file

# klayout technology
# KLayout resolves the LEF paths of a .lyt from the folder of the DEF, and a
# wrong path drops the signal vias with only a warning, so every path is
# written relative to the DEF.
set lef_files [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $::env(SRAM_LEF)]
set lef_entries ""
foreach lef $lef_files {
  set relative [exec realpath --relative-to=[file normalize $final_dir] [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set template [open $platform/sky130hd.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt_file [file join $final_dir klayout.lyt]
set output [open $lyt_file w]
puts -nonewline $output $technology
close $output

# GDS stream, standard cells and SRAM merged
set gds_inputs [list $platform/gds/sky130_fd_sc_hd.gds \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds]
exec klayout -zz -rd design_name=rich_pid -rd in_def=$def_file -rd in_files=[join $gds_inputs] \
  -rd seal_file= -rd out_file=$gds_file -rd tech_file=$lyt_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "figure gds [file size $gds_file] bytes"
