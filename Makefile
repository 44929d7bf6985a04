# Geocronite-PIMC build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

CHANNEL = $(BUILD)/pimc_channel
TOP = $(BUILD)/pimc_top
CHANNEL_VIEWS = $(CHANNEL)/views
export FLOW_CHANNEL_VIEWS = $(CHANNEL_VIEWS)

# Sources count by their content, not their dates: a rule depends on a stamp of
# each source file, which is rewritten, as make reads this file, only when the
# file's checksum has changed, so that a fresh checkout of unchanged files
# redoes no stage and make -n shows what would run
STAMPS ?= $(BUILD)/.stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
STAMPS_REFRESHED := $(shell python3 scripts/refresh_stamps.py $(STAMPS) && echo yes)
ifneq ($(STAMPS_REFRESHED),yes)
$(error the source stamps in $(STAMPS) could not be refreshed)
endif

$(STAMPS)/%.md5:
	@mkdir -p $(@D); md5sum $* > $@

.PRECIOUS: $(STAMPS)/%.md5

# Sources
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
CHANNEL_RTL = $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL = $(sort $(wildcard rtl/top/*.sv))
RTL_pimc_channel = $(COMMON_RTL) $(CHANNEL_RTL)
RTL_pimc_top = $(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL)

# Slow corner for synthesis, standard cells first, then the macros
CELL_LIBS_SS = $(foreach flavour,RVT LVT SLVT,$(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))
MACROS_pimc_channel = fakeregfile_64x64
MACROS_pimc_top = fakeram_256x128 fakeram_256x64 fakeram7_128x64
BLACKBOX_pimc_top = pimc_channel

# Cells that synthesis never picks: flops without a scan twin, scan cells and gates, crowding sizes
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

.PHONY: all channel top synth-channel synth-top floorplan-channel floorplan-top place-channel place-top \
  cts-channel route-channel eco-channel finish-channel gds-channel \
  cts-top route-top eco-top finish-top gds-top \
  views-channel early-channel early-top check-floorplan check-floorplan-channel check-floorplan-top \
  clean-channel clean-top

all: channel top
channel: gds-channel views-channel
top: gds-top

synth-channel: $(CHANNEL)/1_synth.v
synth-top: $(TOP)/1_synth.v
floorplan-channel: $(CHANNEL)/2_floorplan.odb
floorplan-top: $(TOP)/2_floorplan.odb
place-channel: $(CHANNEL)/3_place.odb
place-top: $(TOP)/3_place.odb
cts-channel: $(CHANNEL)/4_cts.odb
route-channel: $(CHANNEL)/5_2_route.odb
eco-channel: $(CHANNEL)/5_3_eco.odb
finish-channel: $(CHANNEL)/6_final.odb
gds-channel: $(CHANNEL)/6_final.gds
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

# Synthesis
$(BUILD)/%/1_synth.v: $(call src,tools/synth.tcl) $$(call src,constraints/$$*.flow.sdc constraints/$$*.func.sdc $$(RTL_$$*))
	@mkdir -p $(@D)
	env SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_$*)" SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	  SYNTH_LIBS="$(CELL_LIBS_SS) $(foreach macro,$(MACROS_$*),$(LIBRARY_DIR)/$(macro).lib)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=constraints/$*.flow.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH) 2>&1 | tee $(@D)/1_synth.log
	$(SYNTH_LOG_CHECK) $(@D)/1_synth.log

# Layout stages, each saving its database
FLOW_COMMON = $(call src,flow/common/setup.tcl) $$(call src,flow/$$*/setup.tcl constraints/$$*.flow.sdc constraints/$$*.func.sdc)
VIEWS_pimc_top = $(CHANNEL_VIEWS)/pimc_channel.lef $(CHANNEL_VIEWS)/pimc_channel_SS.lib $(CHANNEL)/reports/6_final_clocks.txt

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(call src,flow/common/floorplan.tcl flow/common/scan.tcl) \
    $$(call src,flow/$$*/floorplan.tcl) $(FLOW_COMMON) $$(VIEWS_$$*)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/common/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb \
    $(call src,flow/common/place.tcl flow/common/stitch.tcl flow/common/report.tcl) $(FLOW_COMMON)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/common/place.tcl 2>&1 | tee $(@D)/3_place.log

# The top's floorplan also builds its supply grid
$(TOP)/2_floorplan.odb: $(call src,flow/pimc_top/grid.tcl)

# Clock tree, routing, a timing ECO on the routed database, and fill
STAGE_COMMON = $(call src,flow/common/corners.tcl flow/common/report.tcl) $(FLOW_COMMON)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(call src,flow/common/cts.tcl) $$(call src,flow/$$*/clock.tcl) $(STAGE_COMMON)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/common/cts.tcl 2>&1 | tee $(@D)/4_cts.log

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/4_cts.odb $(call src,flow/common/route.tcl) $(STAGE_COMMON)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/common/route.tcl 2>&1 | tee $(@D)/5_route.log

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_route.odb $$(call src,flow/$$*/eco.tcl) $(call src,flow/common/eco.tcl) \
    $(STAGE_COMMON)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/$*/eco.tcl 2>&1 | tee $(@D)/5_3_eco.log

# The top's ECO also takes back hold pads that setup needs, and swaps SLVT cells to LVT
$(TOP)/5_3_eco.odb: $(call src,flow/common/trim_hold.tcl flow/common/swap_vt.tcl)

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_3_eco.odb $(call src,flow/common/finish.tcl) $(STAGE_COMMON)
	env FLOW_LEVEL=$* FLOW_RESULTS=$(@D) $(PNR) flow/common/finish.tcl 2>&1 | tee $(@D)/6_finish.log

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef $(BUILD)/%/reports/6_final_clocks.txt: $(BUILD)/%/6_final.odb ;

# Keep the final DEF and SPEF, which sign-off and the own checks read, though make meets them only on the way
.PRECIOUS: $(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef

# GDS merge of the routed DEF with the cells' drawn layouts; macros without one keep their abstract
KLAYOUT ?= klayout
MERGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MERGE_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

BLOCK_LEFS_pimc_top = $(CHANNEL_VIEWS)/pimc_channel.lef
BLOCK_GDS_pimc_top = $(CHANNEL)/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(call src,flow/common/merge_gds.py) $$(BLOCK_GDS_$$*)
	$(KLAYOUT) -zz -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(MERGE_LEFS) $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_$*)" \
	  -rd gds_files="$(MERGE_GDS) $(BLOCK_GDS_$*)" -rd allow_empty='fake.*' -r flow/common/merge_gds.py 2>&1 | tee $(@D)/6_gds.log

# Channel views for the top from the routed channel, one corner a session; the slow one also writes the abstract
views-channel: $(foreach corner,SS TT FF,$(CHANNEL_VIEWS)/pimc_channel_$(corner).lib)

$(CHANNEL_VIEWS)/pimc_channel_%.lib: $(CHANNEL)/6_final.odb $(call src,flow/common/views.tcl flow/common/corners.tcl \
    flow/common/setup.tcl flow/pimc_channel/setup.tcl constraints/pimc_channel.func.sdc)
	@mkdir -p $(@D)
	env FLOW_LEVEL=pimc_channel FLOW_RESULTS=$(CHANNEL) FLOW_VIEW_CORNER=$* $(PNR) flow/common/views.tcl 2>&1 \
	  | tee $(CHANNEL)/7_views_$*.log

$(CHANNEL_VIEWS)/pimc_channel.lef: $(CHANNEL_VIEWS)/pimc_channel_SS.lib

# Floorplan and scan check of each placed level
check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel: $(CHANNEL)/3_place.odb
	env FLOW_LEVEL=pimc_channel CHECK_DB=$< $(PNR) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/3_place.odb
	env FLOW_LEVEL=pimc_top CHECK_DB=$< $(PNR) scripts/check_floorplan.tcl

# Scan shift simulation through every chain of each level's last netlist, the
# routed one or else the placed one. The top's chains 8 to 39 run through the
# channels, whose netlist it includes.
include tools/simulator.mk
.PHONY: scan-sim-channel scan-sim-top
SCAN_SIM = $(BUILD)/scan_sim
SCAN_SIM_STAGE_pimc_channel = 6_final
SCAN_SIM_STAGE_pimc_top = $(if $(wildcard $(TOP)/6_final.odb),6_final,3_place)

$(SCAN_SIM)/%/netlist.v: $(BUILD)/%/$$(SCAN_SIM_STAGE_$$*).odb $(call src,scripts/write_netlist.tcl)
	@mkdir -p $(@D)
	env NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_REMOVE_PORTS= $(PNR) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

scan-sim-channel: $(SCAN_SIM)/pimc_channel/netlist.v scripts/scan_shift_sim.tcl
	env SCAN_SIM_RUN='$(SCAN_SIM_RUN)' tclsh scripts/scan_shift_sim.tcl pimc_channel $(SCAN_SIM)/pimc_channel \
	  netlists=$< models="$(foreach macro,$(MACROS_pimc_channel),rtl/models/$(macro).sv)" \
	  chain_reports=$(CHANNEL)/reports/scan_chains.txt libraries="$(CELL_LIBS_SS)"

scan-sim-top: $(SCAN_SIM)/pimc_top/netlist.v $(SCAN_SIM)/pimc_channel/netlist.v scripts/scan_shift_sim.tcl
	env SCAN_SIM_RUN='$(SCAN_SIM_RUN)' tclsh scripts/scan_shift_sim.tcl pimc_top $(SCAN_SIM)/pimc_top \
	  netlists="$(SCAN_SIM)/pimc_top/netlist.v $(SCAN_SIM)/pimc_channel/netlist.v" \
	  models="$(foreach macro,$(MACROS_pimc_top) $(MACROS_pimc_channel),rtl/models/$(macro).sv)" \
	  chain_reports="$(TOP)/reports/scan_chains.txt $(foreach channel,0 1 2 3,$(CHANNEL)/reports/scan_chains.txt)" \
	  libraries="$(CELL_LIBS_SS)"

# Early sign-off on the placed DEF
early-channel: $(CHANNEL)/3_place.odb
	signoff run -j 4 signoff/pimc_channel.toml --early $(CHANNEL)/3_place.def --out $(BUILD)/signoff_early_ch

early-top: $(TOP)/3_place.odb views-channel
	signoff run -j 4 signoff/pimc_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff_early_top

clean-channel:
	rm -rf $(CHANNEL)

clean-top:
	rm -rf $(TOP)

# Equivalence of each level's last netlist with the RTL
include tools/equivalence.mk

# Report check of each placed level, and of each routed level's wiring
.PHONY: check-flow check-flow-channel check-flow-channel-final check-flow-top check-flow-top-final

check-flow: check-flow-channel check-flow-channel-final check-flow-top check-flow-top-final

check-flow-channel: $(CHANNEL)/3_place.odb
	env FLOW_LEVEL=pimc_channel FLOW_RESULTS=$(CHANNEL) CHECK_DB=$< $(PNR) scripts/check_flow.tcl

check-flow-channel-final: $(CHANNEL)/6_final.odb
	env FLOW_LEVEL=pimc_channel FLOW_RESULTS=$(CHANNEL) CHECK_DB=$< CHECK_ROUTED=1 $(PNR) scripts/check_flow.tcl

check-flow-top: $(TOP)/3_place.odb
	env FLOW_LEVEL=pimc_top FLOW_RESULTS=$(TOP) CHECK_DB=$< $(PNR) scripts/check_flow.tcl

check-flow-top-final: $(TOP)/6_final.odb
	env FLOW_LEVEL=pimc_top FLOW_RESULTS=$(TOP) CHECK_DB=$< CHECK_ROUTED=1 $(PNR) scripts/check_flow.tcl

# Continuous integration, each step timed. A failed step fails the run, and
# the later steps still run for their reports, except after a failed flow.
CI = $(BUILD)/ci
CI_JOBS = 8
CI_EARLY_JOBS = 4
CI_STEPS = model function shadow fault flow early check-flow equivalence floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS)) ci-early-channel ci-early-top

ci:
	@mkdir -p $(CI)
	@start=$$SECONDS; failed=""; : > $(CI)/times.txt; \
	for step in $(CI_STEPS); do \
	  echo "CI: step $$step started"; \
	  step_start=$$SECONDS; \
	  if $(MAKE) --no-print-directory ci-$$step; then verdict=passed; else verdict=FAILED; failed="$$failed $$step"; fi; \
	  echo "CI: step $$step $$verdict in $$((SECONDS - step_start)) s"; \
	  printf '%-12s %-7s %6d s\n' $$step $$verdict $$((SECONDS - step_start)) >> $(CI)/times.txt; \
	  if [ $$step = flow ] && [ $$verdict = FAILED ]; then break; fi; \
	done; \
	echo "CI: step times"; cat $(CI)/times.txt; \
	failures=$$(echo $$failed | wc -w); \
	summary="ci: $$(( $(words $(CI_STEPS)) - failures )) passed, $$failures failed"; \
	if [ -n "$$failed" ]; then echo "CI: FAILED in $$((SECONDS - start)) s, at:$$failed"; echo "$$summary"; exit 1; fi; \
	echo "CI: all $(words $(CI_STEPS)) steps passed in $$((SECONDS - start)) s"; \
	echo "$$summary"

# Check a sign-off run's last line against the verdicts that pass
signoff_verdict = tail -n 1 $(1) | grep -E -q '^SIGNOFF ($(2)) ' || { echo "CI: $(1) does not end SIGNOFF $(2)"; exit 1; }

ci-model:
	python3 -m pytest -q model

ci-function:
	@mkdir -p $(CI)
	signoff run -j $(CI_JOBS) signoff/pimc_top.toml --only lock,design,bench,mutants,coverage \
	  --out $(CI)/signoff_top_function 2>&1 | tee $(CI)/signoff_top_function.log
	$(call signoff_verdict,$(CI)/signoff_top_function.log,PARTIAL|OPEN)

ci-shadow:
	$(MAKE) --no-print-directory shadow-gate-sim

ci-fault:
	$(MAKE) --no-print-directory fault-bench

ci-flow:
	$(MAKE) --no-print-directory all views-channel

# Both levels in each step, so that one level's failure still shows the other's
ci-early:
	$(MAKE) --no-print-directory -k -j 2 -O ci-early-channel ci-early-top

ci-early-channel ci-early-top: ci-early-%:
	@mkdir -p $(CI)
	signoff run -j $(CI_EARLY_JOBS) signoff/pimc_$*.toml --early $(BUILD)/pimc_$*/3_place.def \
	  --out $(CI)/signoff_$*_early 2>&1 | tee $(CI)/signoff_$*_early.log
	$(call signoff_verdict,$(CI)/signoff_$*_early.log,PARTIAL)

ci-check-flow:
	$(MAKE) --no-print-directory -k check-flow

ci-equivalence:
	$(MAKE) --no-print-directory -k equivalence

ci-floorplan:
	$(MAKE) --no-print-directory -k check-floorplan

# The project's own checks of the targets that sign-off does not measure, on
# each level's last data. Every corner and mode runs, and a miss fails the target.
CHECKS = $(BUILD)/checks
CHECK_CORNERS = SS FF
CHECK_TOP_NETLIST ?= $(TOP)/6_final.v
CHECK_TOP_SPEF ?= $(TOP)/6_final.spef
CHECK_TOP_DEF ?= $(TOP)/6_final.def
CHECK_TIMING = env CHECK_CHANNEL_NETLIST=$(CHANNEL)/6_final.v CHECK_CHANNEL_SPEF=$(CHANNEL)/6_final.spef \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_THREADS=4

.PHONY: own-checks check-clock-tree check-clock-tree-channel check-clock-tree-top flat-timing check-outline check-slvt

own-checks:
	$(MAKE) --no-print-directory -k check-clock-tree flat-timing check-outline check-slvt reset-sim divider-sim shadow-gate-sim \
	  fault-bench

check-clock-tree: check-clock-tree-channel check-clock-tree-top

check-clock-tree-channel check-clock-tree-top: check-clock-tree-%:
	@mkdir -p $(CHECKS)/pimc_$*
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECK_TIMING) CHECK_LEVEL=pimc_$* CHECK_MODE=func CHECK_CORNER=$$corner CHECK_REPORTS=$(CHECKS)/pimc_$* \
	    $(PNR) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/pimc_$*/clock_tree_$$corner.log || status=1; \
	done; exit $$status

# The correlator's gated shadow chains against free-running ones, in RTL
# simulation: the design's array and a copy with its shadow gates always open
# must give the same chain heads at every core edge. A copy with bit 1 of the
# shift count stuck at 0 in the gate enable must fail the same test.
SHADOW_SIM = $(CHECKS)/sim/shadow_gate
SHADOW_ENABLE = \.enable      (load_copy | (shift_count != '0)),
.PHONY: shadow-gate-sim
shadow-gate-sim:
	@mkdir -p $(SHADOW_SIM)
	sed -e 's/^module sign_corr_array /module sign_corr_array_free /' \
	  -e "s/$(SHADOW_ENABLE)/.enable      (1'b1),/" rtl/channel/sign_corr_array.sv > $(SHADOW_SIM)/sign_corr_array_free.sv
	sed -e 's/^module sign_corr_array /module sign_corr_array_mutant /' \
	  -e "s/$(SHADOW_ENABLE)/.enable      (load_copy | ((shift_count \& ~SHIFT_BITS'(2)) != '0)),/" \
	  rtl/channel/sign_corr_array.sv > $(SHADOW_SIM)/sign_corr_array_mutant.sv
	@test $$(grep -c "enable      (1'b1)," $(SHADOW_SIM)/sign_corr_array_free.sv) -eq 1 \
	  || { echo "FAIL shadow gate test: the free-running copy was not written"; exit 1; }
	@test $$(grep -c "~SHIFT_BITS'(2)" $(SHADOW_SIM)/sign_corr_array_mutant.sv) -eq 1 \
	  || { echo "FAIL shadow gate test: the mutant copy was not written"; exit 1; }
	@status=0; bench="--bench scripts/shadow_gate_tb.sv --top shadow_gate_tb"; \
	$(OWN_SIM) $$bench --view "rtl against free-running chains" --work $(SHADOW_SIM)/design \
	  --sources $(RTL_pimc_channel) $(SHADOW_SIM)/sign_corr_array_free.sv || status=1; \
	if $(OWN_SIM) $$bench --view "mutant against free-running chains" --work $(SHADOW_SIM)/mutant \
	  --sources $(RTL_pimc_channel) $(SHADOW_SIM)/sign_corr_array_free.sv $(SHADOW_SIM)/sign_corr_array_mutant.sv \
	  --define SHADOW_MUTANT; then \
	  echo "FAIL shadow gate test: the mutant with shift_count[1] stuck at 0 passed"; status=1; \
	else echo "Shadow gate test: the mutant with shift_count[1] stuck at 0 failed, as it must"; fi; \
	echo "Shadow gate test: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# Probe: clock arrival at each macro clock pin behind its gate, at each level and corner
.PHONY: probe-macro-clock-pins
probe-macro-clock-pins:
	@mkdir -p $(CHECKS)/pimc_channel $(CHECKS)/pimc_top
	status=0; for level in channel top; do for corner in $(CHECK_CORNERS); do \
	  $(CHECK_TIMING) CHECK_LEVEL=pimc_$$level CHECK_MODE=func CHECK_CORNER=$$corner CHECK_REPORTS=$(CHECKS)/pimc_$$level \
	    $(PNR) scripts/probe_macro_clock_pins.tcl 2>&1 | tee $(CHECKS)/pimc_$$level/macro_clock_pins_$$corner.log || status=1; \
	done; done; exit $$status

flat-timing:
	@mkdir -p $(CHECKS)/pimc_top
	status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  $(CHECK_TIMING) CHECK_LEVEL=pimc_top CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORTS=$(CHECKS)/pimc_top \
	    $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/pimc_top/flat_timing_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

check-outline:
	python3 scripts/check_outline.py --channel-floorplan $(CHANNEL)/2_floorplan.def --channel $(CHANNEL)/6_final.def \
	  --top $(CHECK_TOP_DEF) --lef $(MERGE_LEFS) $(foreach macro,$(MACROS_pimc_channel) $(MACROS_pimc_top), \
	  $(PLATFORM_DIR)/lef/$(macro).lef) $(CHANNEL_VIEWS)/pimc_channel.lef

check-slvt:
	python3 scripts/check_slvt.py --channel $(CHANNEL)/6_final.def --top $(CHECK_TOP_DEF)

# Four-state simulations of the top: the control outputs after reset, and the
# divider phase after reset and after scan exit, on the RTL, with the channel's
# final netlist, and on both final netlists. The simulator's command line is
# the scan shift simulation's, from the tools' include.
SIM_BENCH_reset = reset_outputs
SIM_BENCH_divider = divider_phase
OWN_SIM = env SIM_RUN='$(SCAN_SIM_RUN)' python3 scripts/run_sim.py --models $(wildcard rtl/models/*.sv) \
  --libraries $(CELL_LIBS_SS)

# The RTL of these simulations, which a patched copy may stand in for
SIM_RTL ?= $(RTL_pimc_top)
SIM_RTL_BESIDE_CHANNEL ?= $(COMMON_RTL) $(TOP_RTL)

.PHONY: reset-sim divider-sim

reset-sim divider-sim: %-sim:
	@mkdir -p $(CHECKS)/sim
	@status=0; bench="--bench scripts/$(SIM_BENCH_$*)_tb.sv --top $(SIM_BENCH_$*)_tb"; \
	$(OWN_SIM) $$bench --view rtl --work $(CHECKS)/sim/$*_rtl --sources $(SIM_RTL) || status=1; \
	$(OWN_SIM) $$bench --view "channel netlist" --work $(CHECKS)/sim/$*_channel_netlist \
	  --sources $(SIM_RTL_BESIDE_CHANNEL) $(CHANNEL)/6_final.v --define CHANNEL_NETLIST || status=1; \
	if [ -e $(TOP)/6_final.v ]; then \
	  $(OWN_SIM) $$bench --view netlists --work $(CHECKS)/sim/$*_netlists \
	    --sources $(TOP)/6_final.v $(CHANNEL)/6_final.v --define CHANNEL_NETLIST TOP_NETLIST || status=1; \
	else \
	  echo "FAIL netlists view not run: no $(TOP)/6_final.v yet"; status=1; \
	fi; exit $$status

# Fault regression benches beside the locked testbench, in the simulator of the
# own simulations. Each run of tb/fault_channel_tb.sv or tb/fault_top_tb.sv tests
# one fault of release 1.2 from the ports. The channel runs need LANES = 48, which
# no bench that sign-off runs may set. fault-bench runs them on the working RTL,
# where every run must pass. fault-bench-before runs them on release 1.2's RTL,
# where every fault run must fail, and the read-back runs at 26 lanes, which
# that release passes, must still pass.
FAULT_BENCH = $(CHECKS)/sim/fault_bench
FAULT_RELEASE = 2c35d2b
FAULT_JOBS = 4
FAULT_RUNS = channel/+test=sums,-GLANES=48 channel/+test=track,-GLANES=48 channel/+test=lag_switch,-GLANES=48 \
  channel/+test=sums_wait,-GLANES=48 top/+test=lag_switch top/+test=sums_wait top/+test=diag_skip,+first_read=1 \
  top/+test=diag_skip,+first_read=2 top/+test=scan_shift
FAULT_CONTROL_RUNS = channel/+test=sums,-GLANES=26 channel/+test=track,-GLANES=26

# Run the bench/plusargs entries $(3) on the RTL under $(1) into $(2), FAULT_JOBS
# at a time, and list each in $(2)/verdicts.txt. A run passes when the simulator
# ends well, no assertion fails and its last line is BENCH PASS.
define fault_runs
rm -rf $(2) && mkdir -p $(2) && : > $(2)/verdicts.txt; \
for run in $(3); do \
  while [ $$(jobs -rp | wc -l) -ge $(FAULT_JOBS) ]; do wait -n; done; \
  { bench=$${run%%/*}; args=$${run#*/}; args=$${args//,/ }; \
    name=$${args//+test=/}; name=$${name//-GLANES=/lanes}; name=$${name//[+=]/}; name=$$bench.$${name// /.}; \
    sources="$(1)/rtl/common/*.sv $(1)/rtl/channel/*.sv"; \
    if [ $$bench = top ]; then sources="$$sources $(1)/rtl/top/*.sv"; fi; \
    if env SIM_RUN="$(SCAN_SIM_RUN) $$args" python3 scripts/run_sim.py --bench tb/fault_$${bench}_tb.sv \
         --top fault_$${bench}_tb --view "$$name" --work $(2)/$$name --sources $$sources \
         --models $(1)/rtl/models/*.sv --libraries $(CELL_LIBS_SS) > $(2)/$$name.log 2>&1 \
       && ! grep -q '^Assertion at' $(2)/$$name.log \
       && [ "$$(grep -v '^\s*$$' $(2)/$$name/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
      verdict="PASS $$name"; \
    else \
      verdict="FAIL $$name: $$(grep -E -m 1 '^MISMATCH|^Assertion at|^FAIL|BENCH FAIL' $(2)/$$name.log)"; \
    fi; \
    echo "$$verdict" | tee -a $(2)/verdicts.txt; } & \
done; wait
endef

.PHONY: fault-bench fault-bench-before

fault-bench:
	@echo "Fault benches on the working RTL"
	@$(call fault_runs,.,$(FAULT_BENCH)/working,$(FAULT_RUNS) $(FAULT_CONTROL_RUNS))
	@verdicts=$(FAULT_BENCH)/working/verdicts.txt; passed=$$(grep -c '^PASS' $$verdicts); \
	echo "Fault benches: $$passed of $(words $(FAULT_RUNS) $(FAULT_CONTROL_RUNS)) runs passed on the working RTL"; \
	[ $$passed = $(words $(FAULT_RUNS) $(FAULT_CONTROL_RUNS)) ]

fault-bench-before:
	@echo "Fault benches on the RTL of release 1.2 (commit $(FAULT_RELEASE))"
	@rm -rf $(FAULT_BENCH)/release && mkdir -p $(FAULT_BENCH)/release/source
	git archive $(FAULT_RELEASE) rtl | tar -x -C $(FAULT_BENCH)/release/source
	@$(call fault_runs,$(FAULT_BENCH)/release/source,$(FAULT_BENCH)/release/faults,$(FAULT_RUNS))
	@$(call fault_runs,$(FAULT_BENCH)/release/source,$(FAULT_BENCH)/release/controls,$(FAULT_CONTROL_RUNS))
	@faults=$(FAULT_BENCH)/release/faults/verdicts.txt; controls=$(FAULT_BENCH)/release/controls/verdicts.txt; \
	failed=$$(grep -c '^FAIL' $$faults); passed=$$(grep -c '^PASS' $$controls); \
	sed -n 's/^PASS /MISS a fault run passes on release 1.2: /p' $$faults; \
	sed -n 's/^FAIL /MISS a control run fails on release 1.2: /p' $$controls; \
	echo "Fault benches on release 1.2: $$failed of $(words $(FAULT_RUNS)) fault runs failed, as they must," \
	  "and $$passed of $(words $(FAULT_CONTROL_RUNS)) control runs passed"; \
	[ $$failed = $(words $(FAULT_RUNS)) ] && [ $$passed = $(words $(FAULT_CONTROL_RUNS)) ]

# Bump feed points for the top's IR drop analysis, from the routed top's M9 straps
.PHONY: bumps
bumps: $(TOP)/6_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out signoff/pimc_top.bumps.toml

# Layout picture of the routed top for the README
.PHONY: picture
picture: $(TOP)/6_final.def
	env PICTURE_DEF=$< PICTURE_LEFS="$(wildcard $(PLATFORM_DIR)/lef/*.lef) $(CHANNEL_VIEWS)/pimc_channel.lef" \
	  PICTURE_PNG=doc/images/pimc_top.png PICTURE_WIDTH=1200 $(KLAYOUT) -zz -r scripts/layout_picture.py

# Whole sign-off: both levels rebuilt to GDS, the channel judged first, then
# the top, and then the project's own checks. A failure stops nothing that
# follows, so that every report is written, and the target fails at the end.
# A release is judged with SIGNOFF_FLAGS=--release, under which no item may
# be open.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: all views-channel
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/pimc_channel.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/pimc_top.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks scan-sim-channel scan-sim-top || status=1; \
	exit $$status
include handoff.mk
