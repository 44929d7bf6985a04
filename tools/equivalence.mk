# Equivalence of each level's last netlist with its RTL, by eqcheck

EQCHECK_BUDGET_S ?= 900
EQCHECK_DESIGN_pimc_top = design.json
EQCHECK_DESIGN_pimc_channel = designs/pimc_channel.json

# The flow's synthesis again, writing the inner stages that serve as hints
EQCHECK_SYNTH = env SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/eqcheck_stages.tcl

.PHONY: equivalence equivalence-channel equivalence-top

equivalence: equivalence-channel equivalence-top

equivalence-channel: $(CHANNEL)/6_final.odb
	$(call eqcheck_level,pimc_channel,$<)

equivalence-top: $(TOP)/6_final.odb
	$(call eqcheck_level,pimc_top,$<)

# Level, database of the last stage. eqcheck refuses links and inputs beside its job, so
# the job runs in the real folder with its inputs one folder below.
define eqcheck_level
@echo "eqcheck $(1): synthesis with stages, reference, netlist of $(notdir $(2)), proof"
rm -rf $(BUILD)/$(1)/eqcheck
mkdir -p $(BUILD)/$(1)/eqcheck/job/in
$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1)/eqcheck SYNTH='$(EQCHECK_SYNTH)' $(BUILD)/$(1)/eqcheck/$(1)/1_synth.v
cmp $(BUILD)/$(1)/eqcheck/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.v \
  || { echo "eqcheck $(1): the synthesis with stages differs from the flow's, so its hints do not fit"; exit 1; }
mv $(BUILD)/$(1)/eqcheck/$(1)/stages $(BUILD)/$(1)/eqcheck/job/in/stages
gatesyn ref --top $(1) $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) --remove-port scan_out \
  $(foreach lib,$(CELL_LIBS_SS) $(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib),--lib $(lib)) \
  -o $(BUILD)/$(1)/eqcheck/job/in/ref.v --findings $(BUILD)/$(1)/eqcheck/job/in/findings.txt $(RTL_$(1)) \
  > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 || { cat $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
env NETLIST_DB=$(2) NETLIST_OUT=$(BUILD)/$(1)/eqcheck/job/in/net.v NETLIST_REMOVE_PORTS='scan_out*' \
  $(PNR) scripts/write_netlist.tcl > $(BUILD)/$(1)/eqcheck/netlist.log 2>&1 \
  || { cat $(BUILD)/$(1)/eqcheck/netlist.log; exit 1; }
env EQ_DESIGN=$(EQCHECK_DESIGN_$(1)) EQ_TOP=$(1) EQ_BUDGET_S=$(EQCHECK_BUDGET_S) EQ_THREADS=$(THREADS) \
  EQ_LIBS="$(CELL_LIBS_SS) $(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib)" \
  tclsh tools/eqcheck_job.tcl > $(BUILD)/$(1)/eqcheck/job/job.yaml
cd $$(realpath $(BUILD)/$(1)/eqcheck/job) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef
