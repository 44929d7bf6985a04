include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/pimc_top/1_synth.v"
def = "build/pimc_top/6_final.def"
gds = "build/pimc_top/6_final.gds"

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
