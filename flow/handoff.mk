HANDOFF := build/handoff
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SUPPLY_LAYER := M9
HANDOFF_MODEL_SDC := $(HANDOFF)/$(TOP)_func.sdc

# ASAP7 ships one set of extraction rules, which serves every corner. A kit with rules per corner sets
# RCX_RULES_slow and the others.
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
rcx_rules = $(or $(RCX_RULES_$(1)),$(RCX_RULES))

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_lvs.v $(HANDOFF_SDC) \
	$(HANDOFF_SPEF) $(HANDOFF)/$(TOP).lef $(HANDOFF_LIB)

.PHONY: handoff schedule-table

$(HANDOFF_VIEWS) $(HANDOFF)/schedule.rst: private PNR_THREADS := 4

# Each view is first written under a temporary name, so that a run that stops leaves no view behind.
define settle
test -s $(1).new || { echo "HANDOFF FAIL $(1) was not written"; exit 1; }
mv -f $(1).new $(1)
endef

# CHECKED VIEWS
handoff: $(HANDOFF_VIEWS) $(HANDOFF)/schedule.rst
	$(PYTHON_EXE) -B scripts/handoff_views.py --top $(TOP) --dir $(HANDOFF) \
	  --corners '$(HANDOFF_CORNERS)' --modes '$(HANDOFF_MODES)' --netlist-log $(HANDOFF)/netlist.log \
	  --signal-top $(MAX_ROUTING_LAYER) --supply-layer $(HANDOFF_SUPPLY_LAYER) --out $(HANDOFF)/views.txt

# GDS
# The merge is the flow's own. The macros have no layout in the kit and stay empty cells.
$(HANDOFF)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@.new
	$(call settle,$@)

# NETLISTS
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_lvs.v &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_lvs.v
	LOAD_DB=$(HANDOFF_DB) SIM_NETLIST=$(HANDOFF)/$(TOP).v.new LVS_NETLIST=$(HANDOFF)/$(TOP)_lvs.v.new \
	  $(call pnr_run,flow/handoff_netlist.tcl,$(HANDOFF)/netlist.log) \
	  || { grep -E 'FAIL|ERROR' $(HANDOFF)/netlist.log; exit 1; }
	grep '^NETLIST' $(HANDOFF)/netlist.log
	$(call settle,$(HANDOFF)/$(TOP)_lvs.v)
	$(call settle,$(HANDOFF)/$(TOP).v)

# CONSTRAINTS
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(SDC_FILES) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_sdc.py --sdc $< --out $@.new
	$(call settle,$@)

# PARASITICS
# From the final DEF in the open extractor with the kit's via resistances, as sign-off extracts.
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_DB) flow/layout_spef.tcl
	@mkdir -p $(@D)
	rm -f $@
	LEF_FILES="$(WINDOW_LEFS)" DEF_FILE=$(HANDOFF_DB:.odb=.def) RCX_RULES=$(call rcx_rules,$*) SPEF_FILE=$@.new \
	  openroad -threads 4 -no_init -no_splash -exit flow/layout_spef.tcl > $(HANDOFF)/spef_$*.log 2>&1 \
	  || { grep -E 'rror|SPEF' $(HANDOFF)/spef_$*.log; exit 1; }
	grep '^SPEF written' $(HANDOFF)/spef_$*.log
	$(call settle,$@)

# ABSTRACT
$(HANDOFF)/$(TOP).lef: $(HANDOFF_DB) flow/handoff_lef.tcl scripts/handoff_annotate.py
	@mkdir -p $(@D)
	rm -f $@ $(HANDOFF)/$(TOP).raw.lef
	LOAD_DB=$(HANDOFF_DB) LEF_FILE=$(HANDOFF)/$(TOP).raw.lef \
	  $(call pnr_run,flow/handoff_lef.tcl,$(HANDOFF)/lef.log) \
	  || { grep -E 'ERROR' $(HANDOFF)/lef.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_annotate.py lef --raw $(HANDOFF)/$(TOP).raw.lef --out $@.new
	rm -f $(HANDOFF)/$(TOP).raw.lef
	$(call settle,$@)

# TIMING MODELS
# One corner in each session, on that corner's parasitics.
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl scripts/handoff_annotate.py
	rm -f $@ $(HANDOFF)/$(TOP)_$*.raw.lib
	LOAD_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* SPEF_FILE=$(HANDOFF)/$(TOP)_$*.spef SDC_FILE=$(HANDOFF_MODEL_SDC) \
	  MODEL_FILE=$(HANDOFF)/$(TOP)_$*.raw.lib \
	  $(call pnr_run,flow/handoff_model.tcl,$(HANDOFF)/model_$*.log) \
	  || { grep -E 'ERROR' $(HANDOFF)/model_$*.log; exit 1; }
	grep -E '^worst slack' $(HANDOFF)/model_$*.log
	$(PYTHON_EXE) scripts/handoff_annotate.py liberty --raw $(HANDOFF)/$(TOP)_$*.raw.lib --corner $* --out $@.new
	rm -f $(HANDOFF)/$(TOP)_$*.raw.lib
	$(call settle,$@)

# SKEW SCHEDULE
schedule-table: $(HANDOFF)/schedule.rst

# Latencies count from the clock pins, with no stand-in driver, as the timing models do.
$(HANDOFF)/schedule.rst: $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) flow/handoff_schedule.tcl flow/clocks.tcl
	rm -f $@
	LOAD_DB=$(HANDOFF_DB) SDC_FILE=$(HANDOFF_MODEL_SDC) TABLE_FILE=$@.new \
	  $(call pnr_run,flow/handoff_schedule.tcl,$(HANDOFF)/schedule.log) \
	  || { grep -E 'ERROR|rror' $(HANDOFF)/schedule.log; exit 1; }
	grep '^SCHEDULE' $(HANDOFF)/schedule.log
	$(call settle,$@)
