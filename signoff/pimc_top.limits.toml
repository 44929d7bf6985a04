# Geocronite-PIMC top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling of twice its estimate of 36,000 cells
cells = 72000

[limits]
# The 3% static drop is shared: 2.5% in the top's grid, 0.5% inside each channel
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Functional clocks: 1.41 GHz core, divided by 2 and 4 on the block
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.4184
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 2.8368
uncertainty_ns = [0.008, 0.085]

# Scan shift: every register on scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Interface budgets, pin timing against the port clock
[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.150, 1.844]
output_ns = [0.0, 1.844]
against = "pin"

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 1.844]
against = "pin"

[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 1.280]
output_ns = [0.0, 1.280]
against = "pin"

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
against = "pin"

# Scan shift: scan ports, and any port that shift mode times
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
against = "pin"

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Estimated macro power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

# Sustained stream rate and RX latency, printed by the testbench
[[goal]]
figure = "bench_stream_rate_pct"
min = 100

[[goal]]
figure = "bench_max_rx_latency_smp"
max = 6

# Outline at RTL freeze: four channel outlines in a row, the plain channels,
# the south strip and the north band, 565.056 x 291.600 um
[[goal]]
figure = "die_area_um2"
max = 164771
