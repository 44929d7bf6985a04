# Geocronite-PIMC top level: the tables that every layout of the top shares

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The channel partition, hardened apart, by its views from the routed channel
[[macro]]
name = "pimc_channel"
lef = "build/pimc_channel/views/pimc_channel.lef"
gds = "build/pimc_channel/6_final.gds"
lib = { slow = "build/pimc_channel/views/pimc_channel_SS.lib", typical = "build/pimc_channel/views/pimc_channel_TT.lib", fast = "build/pimc_channel/views/pimc_channel_FF.lib" }

# Scan data in functional mode, timed on clk_core: the outside takes 35% of the cycle
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.250]

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL has no scan path and its scan_out is tied low"

# rst_n is asynchronous and reaches only the core reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset (Geocronite-PIMC specification, Resets), asserted at once and released through a two-stage synchronizer on clk_core"

# The channel chains' heads in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_ch*.scan_in"]
modes = ["func"]
reason = "scan data reaches only the SI pins of the channels' chain heads, which functional mode never selects since scan_en is 0 there; shift mode times it on scan_clk"

# Byte address bits of word-aligned registers, the write strobes, which the
# slave ignores, and write data above the highest field, a base lag at 28:24
# (Geocronite-PIMC interface, Register access and Register map)
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register is 32 bits wide and word-aligned, s_axil_wstrb is ignored and every write writes the whole word, and no register field lies above bit 28"
