include = "signoff/pimc_channel.limits.toml"
design = "designs/pimc_channel.json"

[files]
synth = "build/pimc_channel/1_synth.v"
def = "build/pimc_channel/6_final.def"
gds = "build/pimc_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The top's SRAMs, for the bench that tests the channel where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# RX stream: the top's budgets moved to the channel pin, from the top's clk_smp_out port
# through its port buffer and the trunk (Geocronite-PIMC constraints, Channel port budgets)
[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 1.750]
output_ns = [0.110, 2.120]
against = "pin"

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.110, 2.120]
against = "pin"

# Interfaces to the top's registers: the top takes 35% of the cycle that the transfer has,
# and 400 ps of a core cycle for reset and phase, which cross the band on long wires.
# Those registers share the channel's clock tree in shift mode too, so the budgets hold there.
[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "basis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "coef_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "acc_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "rx_tap_*"
modes = ["func", "shift"]
output_ns = [0.0, 1.000]
against = "mean"

[[timing.port]]
name = "status*"
modes = ["func", "shift"]
output_ns = [0.0, 1.000]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.250]
against = "mean"

# Scan shift: the top's budget moved to the channel pin by the trunk, for the ports
# that reach top ports through port buffers only (RX stream and scan data)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.150, 1.335]
output_ns = [0.140, 1.740]
against = "pin"

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The channel reads sign copy A for terms 0 to 3 and copy B for terms 4 to 7,
# and the low 24 bits of each coefficient part
[[allow]]
what = "unread_input"
names = ["basis_sign_a[8]", "basis_sign_a[9]", "basis_sign_a[10]", "basis_sign_a[11]",
         "basis_sign_a[12]", "basis_sign_a[13]", "basis_sign_a[14]", "basis_sign_a[15]",
         "basis_sign_b[0]", "basis_sign_b[1]", "basis_sign_b[2]", "basis_sign_b[3]",
         "basis_sign_b[4]", "basis_sign_b[5]", "basis_sign_b[6]", "basis_sign_b[7]",
         "coef_data[24]", "coef_data[25]", "coef_data[26]", "coef_data[27]",
         "coef_data[28]", "coef_data[29]", "coef_data[30]", "coef_data[31]",
         "coef_data[56]", "coef_data[57]", "coef_data[58]", "coef_data[59]",
         "coef_data[60]", "coef_data[61]", "coef_data[62]", "coef_data[63]"]
reason = "the broadcast and the coefficient words are common to all four channels and keep the top's formats; each channel's lanes read sign copy A for terms 0 to 3 and copy B for terms 4 to 7, and the 24-bit coefficient parts"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL has no scan path and its scan_out is tied low"

# Release 1.2 power recovery: 10% under release 1.1's 60.78 mW, on the
# workload run at TT (Power recovery plan, release 1.2)
[[goal]]
figure = "power_mw"
max = 54.7
