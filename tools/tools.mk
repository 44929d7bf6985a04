# Tool command lines

THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl with the SYNTH_* variables of the Makefile
SYNTH_EFFORT ?= 2
SYNTH = env SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl

# Fail a synthesis whose constraints had a line that did not run (SDC-002 is only a warning there)
SYNTH_LOG_CHECK = ! grep -H '\[SDC-002\]'

# Place and route: laypnr runs a flow script and exits, 1 on an error
PNR = laypnr -exit

# Settings that the own timing checks read before their libraries
export CHECK_TIMER_SETTINGS = tools/timer_settings.tcl
