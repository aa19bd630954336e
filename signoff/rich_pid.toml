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
# full load: the back-to-back tracks of 64 window hits in the workload run,
# which the bench brackets with these two figures; the rest of that run is
# power-up and register loading through the 20 MHz port
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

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

# hand-off views, committed by make release-views
[[rebuilt]]
committed = "views/rich_pid.lef"
built = "build/views/rich_pid.lef"

[[rebuilt]]
committed = "views/rich_pid.*.lib"
built = "build/views/rich_pid.*.lib"

[[timing.macro_pin]]
name = ["u_gather*u_weight*u_macro/addr0", "u_gather*u_weight*u_macro/addr1", "u_gather*u_weight*u_macro/wmask0",
        "u_hit_store*u_ram*u_macro/addr0", "u_hit_store*u_ram*u_macro/addr1", "u_hit_store*u_ram*u_macro/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no kit cell can drive; the flow holds them to 0.5 ns, the view's default for its inputs, through a run-time copy of the view, and scripts/sram_estimate.tcl reports them against it"

# crossings, found in the placed netlist of dc20
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest0.core_state", "u_ingest0.cut_ack_toggle", "u_ingest0.cut_toggle", "u_ingest0.hit_state[0]", "u_ingest0.overflow_gray", "u_ingest0.read_gray", "u_ingest0.read_pointer[4]", "u_ingest0.write_gray", "u_ingest0.write_pointer[4]", "u_ingest1.core_state", "u_ingest1.cut_ack_toggle", "u_ingest1.cut_toggle", "u_ingest1.hit_state[0]", "u_ingest1.overflow_gray", "u_ingest1.read_gray", "u_ingest1.read_pointer[4]", "u_ingest1.write_gray", "u_ingest1.write_pointer[4]", "u_regs.core_busy", "u_regs.core_done", "u_regs.request"]
reason = "hit FIFO Gray pointers, CUT toggles, overflow Gray counts, the FIFO reset handshake flags and the register port's request, busy and done levels, each through pid_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_clocks.u_reg_reset.stage1", "u_clocks.u_reg_reset.stage2"]
reason = "an outside pin, asserted asynchronously and released through pid_reset_sync in clk_reg"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_hit_n"]
to = ["u_clocks.u_hit_reset.stage1", "u_clocks.u_hit_reset.stage2"]
reason = "an outside pin, asserted asynchronously and released through pid_reset_sync in clk_hit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clocks.u_core_reset.stage1"]
reason = "an outside pin, synchronized on both edges in clk_core, so that SRAM pins and gate enables change only with the clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "read data held in clk_core while the done level is high; clk_reg loads it when the synchronized done is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_address"]
to = ["u_regs.ram_write", "u_regs.bus_wdata", "u_regs.bus_address"]
reason = "request fields held in clk_reg under the request level; clk_core copies them when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ingest0.cut_mask_setting", "u_ingest0.cut_low_setting", "u_ingest0.cut_high_setting", "u_ingest1.cut_mask_setting", "u_ingest1.cut_low_setting", "u_ingest1.cut_high_setting"]
to = ["u_ingest0.cut_mask", "u_ingest0.cut_low", "u_ingest0.cut_high", "u_ingest1.cut_mask", "u_ingest1.cut_low", "u_ingest1.cut_high"]
reason = "CUT settings held in clk_core; clk_hit loads them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ingest0.g_entry[*].entry_data", "u_ingest1.g_entry[*].entry_data"]
to = ["u_hit_store.merge_hit"]
reason = "FIFO words written in clk_hit; clk_core reads an entry only when the synchronized Gray write pointer has passed it"
