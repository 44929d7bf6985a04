# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_SIGNOFF = $(BUILD)/signoff

# The routed layout that each level's views come from
HANDOFF_FROM_pimc_channel ?= $(CHANNEL)
HANDOFF_FROM_pimc_top ?= $(TOP)
YOSYS ?= yosys

# A sign-off run keeps no log of its own. Name one here, LEVEL's last
# `signoff run` output, to take its closing lines as the summary.
HANDOFF_SIGNOFF_LOG_pimc_channel ?=
HANDOFF_SIGNOFF_LOG_pimc_top ?=

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).odb $(1).gds $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1)_physical.v $(1).spef \
  $(1).func.sdc $(1).shift.sdc signoff_report.json signoff_summary.txt)

.PHONY: handoff handoff-channel handoff-top

handoff: handoff-channel handoff-top
handoff-channel: $(call handoff_files,pimc_channel) $(HANDOFF)/pimc_channel/README.rst
handoff-top: $(call handoff_files,pimc_top) $(HANDOFF)/pimc_top/README.rst

# Database, GDS and constraints as they stand
$(HANDOFF)/%.odb: $$(HANDOFF_FROM_$$(*F))/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.gds: $$(HANDOFF_FROM_$$(*F))/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.func.sdc: constraints/$$(*F).func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.shift.sdc: constraints/$$(*F).shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Channel views, which the flow keeps up to date for the top
$(HANDOFF)/pimc_channel/pimc_channel.lef: $(CHANNEL_VIEWS)/pimc_channel.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pimc_channel/pimc_channel_%.lib: $(CHANNEL_VIEWS)/pimc_channel_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top views from the routed top, one corner a session, with the channel's
# views of the same corner for its copies; the slow one also writes the abstract
HANDOFF_VIEWS_pimc_top = $(HANDOFF_FROM_pimc_top)/6_final.odb $(HANDOFF_FROM_pimc_top)/6_final.spef \
  $(call src,scripts/handoff_views.tcl flow/common/corners.tcl flow/common/setup.tcl flow/pimc_top/setup.tcl \
  constraints/pimc_top.func.sdc) $(CHANNEL_VIEWS)/pimc_channel.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/pimc_channel_$(corner).lib) $(CHANNEL)/reports/6_final_clocks.txt

$(HANDOFF)/pimc_top/pimc_top_%.lib: $(HANDOFF_VIEWS_pimc_top)
	@mkdir -p $(@D) $(HANDOFF_LOGS)/pimc_top
	env FLOW_LEVEL=pimc_top FLOW_RESULTS=$(HANDOFF_FROM_pimc_top) FLOW_VIEW_CORNER=$* HANDOFF_OUT=$(@D) \
	  HANDOFF_WORK=$(HANDOFF_LOGS)/pimc_top HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/pimc_top/views_$*.log

$(HANDOFF)/pimc_top/pimc_top.lef: $(HANDOFF)/pimc_top/pimc_top_SS.lib

# Netlists with and without the physical cells, and the parasitics, from one session
$(HANDOFF)/%_physical.v $(HANDOFF)/%.v $(HANDOFF)/%.spef: $$(HANDOFF_FROM_$$(*F))/6_final.odb \
    $(call src,scripts/handoff_netlist.tcl flow/common/setup.tcl) $$(call src,flow/$$(*F)/setup.tcl) \
    $$(VIEWS_$$(*F))
	@mkdir -p $(@D) $(HANDOFF_LOGS)/$(*F)
	env FLOW_LEVEL=$(*F) FLOW_RESULTS=$(HANDOFF_FROM_$(*F)) HANDOFF_OUT=$(@D) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) scripts/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(*F)/netlist.log

# Sign-off report and its summary. Only a sign-off run writes the report.
$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "FAIL no sign-off report $@: run signoff on signoff/$*.toml first"; exit 1

$(HANDOFF)/%/signoff_report.json: $(HANDOFF_SIGNOFF)/%/report.json
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%/signoff_summary.txt: $(HANDOFF_SIGNOFF)/%/report.json $(call src,scripts/handoff_summary.py) \
    $$(HANDOFF_FROM_$$*)/6_final.def $$(HANDOFF_FROM_$$*)/6_final.gds constraints/%.func.sdc constraints/%.shift.sdc
	@mkdir -p $(@D)
	python3 scripts/handoff_summary.py --report $< --log "$(HANDOFF_SIGNOFF_LOG_$*)" --build $(BUILD) \
	  --layout $(HANDOFF_FROM_$*) --out $@

# Contents and caveats of each level's folder
$(HANDOFF)/%/README.rst: $$(call handoff_files,$$*) $(call src,scripts/handoff_readme.py)
	python3 scripts/handoff_readme.py --level $* --folder $(@D) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --corners $(HANDOFF_CORNERS) --out $@

# Checks of the hand-off as integration reads it
.PHONY: check-handoff check-handoff-abstract check-handoff-liberty check-handoff-netlist

check-handoff:
	$(MAKE) --no-print-directory -k check-handoff-abstract check-handoff-liberty check-handoff-netlist

# Abstract and timing views of each level in a fresh session
check-handoff-abstract: $(foreach level,pimc_channel pimc_top,check-handoff-abstract-$(level))

check-handoff-abstract-%: $$(addprefix $(HANDOFF)/$$*/$$*,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
	@mkdir -p $(HANDOFF_LOGS)/$*
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/$*/check_abstract_$$corner.log; \
	  env CHECK_LEVEL=$* CHECK_FOLDER=$(HANDOFF)/$* CHECK_CORNER=$$corner \
	    CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(PNR) scripts/check_handoff_abstract.tcl 2>&1 | tee $$log || status=1; \
	  if grep -n '\[ERROR' $$log; then echo "FAIL errors while reading the views at $$corner"; status=1; fi; \
	  echo "Warnings while reading the views at $$corner: $$(grep -c '\[WARNING' $$log)"; \
	done; exit $$status

# Channel timing views against the routed channel at each corner: the port
# figures of the layout with the hand-off's parasitics, and those of the view
# as the top instantiates it, both with the outputs at the constraints' load.
# The view's output delays are looked up between its load points, which leaves
# up to about 1 ps, so a difference above 2 ps fails.
HANDOFF_LIBERTY_TOLERANCE_PS ?= 2.0

check-handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),check-handoff-liberty-$(corner))

check-handoff-liberty-%: $(addprefix $(HANDOFF)/pimc_channel/pimc_channel,.odb .spef .v _%.lib)
	@mkdir -p $(HANDOFF_LOGS)/pimc_channel
	@status=0; for view in layout view; do \
	  env FLOW_RESULTS=$(CHANNEL) CHECK_LEVEL=pimc_channel CHECK_VIEW=$$view CHECK_CORNER=$* \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) CHECK_WORK=$(HANDOFF_LOGS)/pimc_channel \
	    CHECK_DB=$(HANDOFF)/pimc_channel/pimc_channel.odb CHECK_SPEF=$(HANDOFF)/pimc_channel/pimc_channel.spef \
	    CHECK_LIBERTY=$(HANDOFF)/pimc_channel/pimc_channel_$*.lib CHECK_NETLIST=$(HANDOFF)/pimc_channel/pimc_channel.v \
	    CHECK_TABLE=$(HANDOFF_LOGS)/pimc_channel/ports_$${view}_$*.txt \
	    $(PNR) scripts/check_handoff_timing.tcl > $(HANDOFF_LOGS)/pimc_channel/ports_$${view}_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/pimc_channel/ports_$${view}_$*.log; status=1; }; \
	  tail -n 1 $(HANDOFF_LOGS)/pimc_channel/ports_$${view}_$*.log; \
	done; [ $$status = 0 ] || { echo "FAIL port timing of the channel at $* not written"; exit 1; }
	python3 scripts/check_handoff_liberty.py --corner $* --tolerance $(HANDOFF_LIBERTY_TOLERANCE_PS) \
	  --layout $(HANDOFF_LOGS)/pimc_channel/ports_layout_$*.txt --view $(HANDOFF_LOGS)/pimc_channel/ports_view_$*.txt \
	  | tee $(HANDOFF_LOGS)/pimc_channel/check_liberty_$*.txt

# Netlists with and without physical cells against each other, by structure
check-handoff-netlist: $(foreach level,pimc_channel pimc_top,check-handoff-netlist-$(level))

check-handoff-netlist-%: $$(addprefix $(HANDOFF)/$$*/$$*,.v _physical.v)
	@mkdir -p $(HANDOFF_LOGS)/$*
	python3 scripts/check_handoff_netlist.py --yosys "$(YOSYS)" --top $* --work $(HANDOFF_LOGS)/$* \
	  --physical $(HANDOFF)/$*/$*_physical.v --logical $(HANDOFF)/$*/$*.v | tee $(HANDOFF_LOGS)/$*/check_netlist.txt
