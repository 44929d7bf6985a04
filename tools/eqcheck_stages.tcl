# Synthesis with its inner stages

# Run the flow's synthesis script as it stands, adding the stages that guide eqcheck
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(SYNTH_OUT)/stages
}
source tools/synth.tcl
