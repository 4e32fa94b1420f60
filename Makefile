TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
FUNC_SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/grade.sdc

include tools/tools.mk
include flow/settings.mk
export MACROS
export DESIGN_TOP := $(TOP)

SETTING_NAMES := $(shell sed -n 's/^export \([A-Z_]*\).*/\1/p' flow/settings.mk)
SETTINGS := $(foreach name,$(SETTING_NAMES),$(name)=$($(name)))

BUILD := build/flow
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
PLACED_DB := $(BUILD)/place/placed.odb
PLACED_DEF := $(BUILD)/place/placed.def
FLOW_SCRIPTS := flow/setup.tcl flow/scan.tcl flow/settings.mk tools/tools.mk

.PHONY: all synth floorplan place report image schedule-derivation early flowcheck equivalence clean-flow FORCE
all: place

# A stage reruns when the content of its inputs changes, not their dates. Each stage keeps a hash of
# its inputs, which is rewritten only when it differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk design.json,$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(@D))
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# FLOORPLAN, POWER GRID AND SCAN SWAP
floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl $(SDC_FILES),$(PNR_VERSION) $(SETTINGS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	rm -f $@
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)
	grep -E '^(FLOORPLAN|SCAN)' $(@D)/floorplan.log
	cat $(@D)/units.txt

# PLACEMENT AND SCAN STITCHING
place: $(PLACED_DB)

$(BUILD)/place/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_SCRIPTS) flow/place.tcl flow/report.tcl $(SDC_FILES),$(PNR_VERSION) $(SETTINGS))

$(PLACED_DB): $(BUILD)/place/inputs.sha
	rm -f $@
	LOAD_DB=$(FLOORPLAN_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/place.tcl,$(@D)/place.log)
	grep -E '^SCAN' $(@D)/place.log
	LOAD_DB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/report.tcl,$(@D)/report.log)
	cat $(@D)/slack.txt

image: $(BUILD)/placed.png

$(BUILD)/placed.png: $(PLACED_DB) flow/image.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# SKEW SCHEDULE FROM PLACED SLACKS
schedule-derivation: $(PLACED_DB) flow/derive_schedule.tcl flow/clocks.tcl
	LOAD_DB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(BUILD)/place \
	  $(call pnr_run,flow/derive_schedule.tcl,$(BUILD)/place/derive_schedule.log)
	cat $(BUILD)/place/schedule_derivation.txt

# CHECKS
early: $(PLACED_DB)
	signoff run signoff/$(TOP).toml -j $(PNR_THREADS) --early $(PLACED_DEF) --out $(BUILD)/early

flowcheck: $(PLACED_DB)
	LOAD_DB=$(PLACED_DB) OUTLINE_FILE=$(BUILD)/floorplan/outline.txt $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/flowcheck.log) \
	  || { grep -E '^(PASS|FAIL)|rror' $(BUILD)/flowcheck.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(BUILD)/flowcheck.log

equivalence: $(PLACED_DB)
	$(call lec_run,$(SYNTH_NETLIST),$(BUILD)/place/placed.v,$(BUILD)/synth/stages,$(BUILD)/equivalence)

# BACK END
include flow/backend.mk

# VERIFICATION
include tools/sim.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/gating/gating.mk
include scripts/checks.mk
include model/murphi/model.mk
include tests/unit/engine/engine.mk
include tests/unit/fetch/fetch.mk
include tests/unit/infra/infra.mk
include tests/unit/meta/meta.mk
include tests/equiv/equiv.mk

.PHONY: model-tests unit bench ci
model-tests:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model

unit: unit-engine unit-fetch unit-infra test-meta

bench:
	signoff run signoff/$(TOP).toml -j 4 --only lock,design,bench --out build/signoff/bench

# The landing check: function, the flow through placement, equivalence and the early sign-off.
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)

FORCE:
