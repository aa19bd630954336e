include = "signoff/rich_pid.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rich_pid.v"
odb = "build/flow/final/rich_pid.odb"
gds = "build/flow/final/rich_pid.gds"

[[mode]]
name = "func"
sdc = ["constraints/rich_pid.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rich_pid.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; functional mode holds scan_mode and scan_en low"

[power]
mode = "func"
workload = "test=workload"
