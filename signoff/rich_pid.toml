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

# data ports in shift mode reach scan_clk registers before the chains are stitched
[[timing.port]]
name = ["hit*", "seed_*", "result_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# stitched chains reach the scan ports in functional mode, timed at half a period of each chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.macro_pin]]
name = ["u_gather*u_weight*u_macro/addr0", "u_gather*u_weight*u_macro/addr1", "u_gather*u_weight*u_macro/wmask0",
        "u_hit_store*u_ram*u_macro/addr0", "u_hit_store*u_ram*u_macro/addr1", "u_hit_store*u_ram*u_macro/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no kit cell can drive; the flow reads a copy without that limit and the pins are held to the SDC's 1.5 ns"
