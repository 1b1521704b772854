# Macros, scan and crossings, common to every release's layout

# SRAMs: the kit's views, with our own models
[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/cde_sram_model.sv", "rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/cde_sram_model.sv", "rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/cde_sram_model.sv", "rtl/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk flops to cfg_clk flops"

# register port write data above bit 15
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable field of the register map lies above bit 15 (SCALE, the widest, has 16 bits), so these bits of the 32-bit write data reach no register"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*"]
reason = "the cfg_clk request flop enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.answer*"]
reason = "the clk answer flop enters a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_*", "u_regs.acc_rdata*"]
reason = "the held request fields are taken on clk under the synchronized request, and the read data on cfg_clk under the synchronized answer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain"
