include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top.bumps.toml", "signoff/pimc_top.common.toml"]
design = "design.json"

[files]
synth = "build/pimc_top/1_synth.v"
def = "build/pimc_top/6_final.def"
gds = "build/pimc_top/6_final.gds"

# Forwarded clocks, on which the stream and AXI4-Lite budgets count: the
# divided clocks' limits, at the output ports
[[timing.clock]]
name = "clk_half_out"
modes = ["func"]
period_ns = 1.4184
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "clk_smp_out"
modes = ["func"]
period_ns = 2.8368
uncertainty_ns = [0.008, 0.085]

# Fault regression runs of the top beside the locked testbench. The channel's
# runs at 48 lanes stand in make fault-bench, because a bench of sign-off
# tests the design at its own parameters.
[[extra_bench]]
top = "fault_top_tb"
files = ["tb/fault_top_tb.sv"]
plusargs = ["+test=lag_switch", "+test=sums_wait", "+test=diag_skip +first_read=1", "+test=diag_skip +first_read=2",
            "+test=scan_shift"]

# Release 1.2 power recovery: 11.7% under release 1.1's 305.89 mW with four
# channels, on the workload run at TT (Power recovery plan, release 1.2)
[[goal]]
figure = "power_mw"
max = 270
