set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_db $::env(INPUT)
set block [ord::get_db_block]

# names shared with an instance take the suffix of the ECO stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The platform LEF gives no via resistance, so each cut takes the value of
# the kit's nominal LEF. The slow corner gets the maximum wire rules and the
# fast corner the minimum.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $::env(RUN_DIR)/eco_$corner.spef
}
