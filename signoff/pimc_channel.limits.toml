# Geocronite-PIMC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the channel's estimate of 70,000 cells
cells = 140000

[limits]
# The 3% static drop is shared: 0.5% inside the channel, 2.5% in the top's grid
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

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

# Scan shift: every register on scan_clk, which reaches the channel on its clk_core pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Estimated macro power for the IR analysis
[power]
macro_mw.fakeregfile_64x64 = 2.0

# Outline at RTL freeze: the frozen RTL's cells at 62% utilization, 128.304 x 179.280 um
[[goal]]
figure = "die_area_um2"
max = 23003
