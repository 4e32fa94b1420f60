# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_THREADS ?= 6
synth_run = DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1

# PLACE AND ROUTE
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_THREADS ?= 6
pnr_run = FLOW_THREADS=$(PNR_THREADS) laypnr -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1
# The router's step that mends the markers left on a routed layout (proc mend_routing).
export ROUTE_MEND_HOOK := tools/route_mend.tcl

# EQUIVALENCE
LEC_VERSION := $(shell eqcheck --version 2>/dev/null)
lec_run = DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" THREADS=$(PNR_THREADS) \
	tools/eqcheck.sh $(1) $(2) $(3) $(4)

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(LEC_VERSION)
