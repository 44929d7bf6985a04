# Release 1.1: the top after its functional ECO, judged against the locked
# limits of the top, and against the released routed database that it changes
name = "pimc_top"
include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top.bumps.toml", "signoff/pimc_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/pimc_top/1_synth.v"
def = "build/eco/pimc_top/6_final.def"
gds = "build/eco/pimc_top/6_final.gds"

# The change is in the metal alone: the released layout keeps its ports,
# pins, outline, clock tree and every cell, fill included, in its place, and
# the cell pins and rails on M1 and the supply straps on M8 and M9 are untouched
[frozen]
start = "build/pimc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "M8", "M9"]

# One pin of the REFINE accept gate moves from memory_busy's net to
# unit_busy's, which the released netlist already holds, so no cell is added,
# removed, moved or resized, and the router wires those two nets again and
# no other
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
