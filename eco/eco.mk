# Release 1.1: functional ECO on the routed top of release 1.0

ECO = $(BUILD)/eco
ECO_TREE = $(ECO)/tree
ECO_TOP = $(ECO)/pimc_top
ECO_RELEASE_TOP = $(BUILD)/pimc_top
ECO_PATCH = eco/release_1_1.patch
ECO_SOURCES = design.json $(RTL_pimc_top) $(wildcard rtl/models/*.sv) tb/pimc_tb.sv tb/README.rst \
  model/pimc_model.py model/test_pimc_model.py model/README.rst
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL_pimc_top))

.PHONY: eco eco-tree eco-synth signoff-eco eco-checks handoff-eco check-handoff-eco

eco: $(ECO_TOP)/6_final.gds $(ECO)/design.json eco-synth
eco-tree: $(ECO_TREE)/.patched
eco-synth: $(ECO_TOP)/1_synth.v

# Copy the sources and apply the patch to the copy
$(ECO_TREE)/.patched: $(call src,$(ECO_PATCH) $(ECO_SOURCES))
	rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# The patched design description, its paths into the copy
$(ECO)/design.json: $(ECO_TREE)/.patched $(call src,eco/design_json.py)
	python3 eco/design_json.py $(ECO_TREE) > $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO_TOP)/1_synth.v: $(ECO_TREE)/.patched $(call src,tools/synth.tcl constraints/pimc_top.flow.sdc constraints/pimc_top.func.sdc)
	@mkdir -p $(@D)
	env SYNTH_TOP=pimc_top SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOX="$(BLACKBOX_pimc_top)" \
	  SYNTH_LIBS="$(CELL_LIBS_SS) $(foreach macro,$(MACROS_pimc_top),$(LIBRARY_DIR)/$(macro).lib)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=constraints/pimc_top.flow.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH) 2>&1 | tee $(@D)/1_synth.log
	$(SYNTH_LOG_CHECK) $(@D)/1_synth.log

# The change on the released routed database, its timing repair, fill and reports
$(ECO_TOP)/6_final.odb: $(ECO_RELEASE_TOP)/6_final.odb $(VIEWS_pimc_top) $(call src,eco/layout.tcl flow/common/setup.tcl \
    flow/pimc_top/setup.tcl flow/common/corners.tcl flow/common/report.tcl constraints/pimc_top.flow.sdc \
    constraints/pimc_top.shift.sdc)
	@mkdir -p $(@D)/reports
	env FLOW_LEVEL=pimc_top FLOW_RESULTS=$(@D) ECO_RELEASE=$(ECO_RELEASE_TOP) $(PNR) eco/layout.tcl 2>&1 | tee $(@D)/6_eco.log
	cp $(ECO_RELEASE_TOP)/reports/scan_chains.txt $(@D)/reports/scan_chains.txt

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb ;

.PRECIOUS: $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.v

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(call src,flow/common/merge_gds.py) $(BLOCK_GDS_pimc_top)
	$(KLAYOUT) -zz -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(MERGE_LEFS) $(foreach macro,$(MACROS_pimc_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_pimc_top)" \
	  -rd gds_files="$(MERGE_GDS) $(BLOCK_GDS_pimc_top)" -rd allow_empty='fake.*' -r flow/common/merge_gds.py 2>&1 | tee $(@D)/6_gds.log

# The ECO's netlist for the scan shift simulation
$(ECO)/scan_sim/pimc_top/netlist.v: $(ECO_TOP)/6_final.odb $(call src,scripts/write_netlist.tcl)
	@mkdir -p $(@D)
	env NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_REMOVE_PORTS= $(PNR) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

# Sign-off of the ECO'd top, to its own folder, and the own checks on its layout
signoff-eco: eco
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/pimc_top_eco.toml --out $(ECO)/signoff/pimc_top || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The sources that the layout stages read are left as they are, so that
# the sub-make finds the released levels up to date
eco-checks: $(ECO)/scan_sim/pimc_top/netlist.v
	$(MAKE) --no-print-directory -k own-checks scan-sim-channel scan-sim-top TOP=$(ECO_TOP) CHECKS=$(ECO)/checks \
	  SCAN_SIM=$(ECO)/scan_sim SIM_RTL="$(ECO_RTL)" \
	  SIM_RTL_BESIDE_CHANNEL="$(addprefix $(ECO_TREE)/,$(COMMON_RTL) $(TOP_RTL))"

# Hand-off views of the ECO'd top, as for the release, from its own sign-off run
handoff-eco:
	$(MAKE) --no-print-directory handoff-top HANDOFF=$(ECO)/handoff HANDOFF_FROM_pimc_top=$(ECO_TOP) \
	  HANDOFF_SIGNOFF=$(ECO)/signoff

check-handoff-eco:
	$(MAKE) --no-print-directory -k check-handoff-abstract-pimc_top check-handoff-netlist-pimc_top \
	  HANDOFF=$(ECO)/handoff HANDOFF_FROM_pimc_top=$(ECO_TOP)

# The release 1.1 bench's refine_load run on the released RTL, where it must
# fail, and on the patched RTL, where it must pass. The C++ is compiled
# without optimization, since the bench's largest function takes the
# compiler most of an hour at -O1.
VERILATOR ?= verilator
ECO_BENCH = $(ECO)/bench
ECO_BENCH_FLAGS = --binary --timing --timescale 1ns/1ps --top-module pimc_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
  -DFUNCTIONAL -DUNIT_DELAY=
ECO_BENCH_CELLS = $(foreach group,AO INVBUF SEQ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
ECO_BENCH_RTL_release = $(RTL_pimc_top)
ECO_BENCH_RTL_patched = $(ECO_RTL)

.PHONY: eco-bench-compare

eco-bench-compare: $(ECO_TREE)/.patched
	@mkdir -p $(ECO_BENCH)
	@status=0; for rtl in release patched; do \
	  sources="$(ECO_BENCH_RTL_release)"; [ $$rtl = patched ] && sources="$(ECO_BENCH_RTL_patched)"; \
	  echo "Building the release 1.1 bench on the $$rtl RTL"; \
	  $(VERILATOR) $(ECO_BENCH_FLAGS) --Mdir $(ECO_BENCH)/$$rtl $(ECO_BENCH_CELLS) $(wildcard rtl/models/*.sv) $$sources \
	    $(ECO_TREE)/tb/pimc_tb.sv > $(ECO_BENCH)/$$rtl.build.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH)/$$rtl.build.log; echo "FAIL the bench did not build on the $$rtl RTL"; exit 1; }; \
	  $(ECO_BENCH)/$$rtl/Vpimc_tb +verilator+seed+1 +test=refine_load +period_ns=0.7092 > $(ECO_BENCH)/$$rtl.log 2>&1; \
	  verdict=$$(grep '^BENCH ' $(ECO_BENCH)/$$rtl.log | tail -n 1); \
	  echo "refine_load on the $$rtl RTL: $${verdict:-no verdict}"; \
	  grep -m 3 '^MISMATCH' $(ECO_BENCH)/$$rtl.log || true; \
	  case $$rtl:$$verdict in \
	    "release:BENCH FAIL"*|"patched:BENCH PASS"*) ;; \
	    *) echo "FAIL refine_load on the $$rtl RTL should end BENCH $$([ $$rtl = release ] && echo FAIL || echo PASS)"; status=1;; \
	  esac; \
	done; exit $$status
