# Release 1.1: the top after its functional ECO, judged against the locked
# limits of the top, and against the released routed database that it changes
name = "pimc_top"
include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top.bumps.toml", "signoff/pimc_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/pimc_top/1_synth.v"
def = "build/eco/pimc_top/6_final.def"
gds = "build/eco/pimc_top/6_final.gds"

# The released layout keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/pimc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# One AND gate carries the change, and the repair may add up to three cells
# for it. A released cell is never moved, removed or resized.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The gate's two input nets and its output, and up to three nets for the
# repair's cells; a wider rip-up would show the router disturbing the release
[[goal]]
figure = "nets_rerouted"
max = 6
