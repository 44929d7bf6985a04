include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top.bumps.toml", "signoff/pimc_top.common.toml"]
design = "design.json"

[files]
synth = "build/pimc_top/1_synth.v"
def = "build/pimc_top/6_final.def"
gds = "build/pimc_top/6_final.gds"
