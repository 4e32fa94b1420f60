# CLOCK TREE
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 60
export HOLD_MARGIN = 5
# Hold slack at the fast corner that the trim of hold padding leaves on a path that misses setup.
export TRIM_HOLD_MARGIN = 3
# The SLVT swaps on the memory port's paths work to this setup slack, since the flow's timer reads a
# few ps more than sign-off's there, and keep a wider hold margin for the same reason.
export TRIM_SETUP_MARGIN = 8
export TRIM_SLVT_HOLD_MARGIN = 5
# Hold slack at the fast corner that the memory port's input paths keep in the flow's timer, which reads
# them up to 2 ps better than sign-off.
export TRIM_PORT_HOLD_MARGIN = 5
# Setup slack that a slower cell on those paths must leave in the flow's timer; the router's second
# pass can take a few ps of it back.
export TRIM_PORT_SETUP_FLOOR = 3
# Hold slack that the port column's SLVT flops must leave on the register paths that they launch, where
# the flow's timer and sign-off's agree.
export TRIM_FLOP_HOLD_MARGIN = 2
# The memory port's window, timed one corner and one mode at a time as sign-off does: hold buffers on
# the paths of endpoints under this setup slack at the slow corner are candidates, and one is taken out
# where every corner and mode keeps this hold slack without it (ps). The same margins bound the
# threshold swaps. The stage's wires are extracted as the finished layout's are, so its timing of a
# swap is the finished layout's; the margins cover the nets that are routed again after an edit.
export WINDOW_SETUP_MARGIN = 1
export WINDOW_HOLD_MARGIN = 1

# ROUTING
export ROUTE_ADJUSTMENT = 0.25
export CLOCK_ROUTING_LAYERS = M5-M7
export ROUTE_SETUP_LIMIT = 30
export ROUTE_HOLD_LIMIT = 10
export ROUTE_TIME_LIMIT = 4500

# FINAL
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*

SHIFT_SDC := constraints/shift.sdc
CTS_DB := build/flow-cts/cts.odb
ROUTE_DB := build/flow-route/route.odb
ECO_DB := build/flow-eco/eco.odb
WINDOW_DIR := build/flow-window
WINDOW_DB := $(WINDOW_DIR)/window.odb
CLOSURE_DB := build/flow-closure/closure.odb
FINAL := build/flow/final
FINAL_DB := $(FINAL)/$(TOP).odb
FINAL_GDS := $(FINAL)/$(TOP).gds
BACKEND_SCRIPTS := flow/setup.tcl flow/clocks.tcl flow/hold_trim.tcl flow/stage_report.tcl flow/settings.mk flow/backend.mk tools/tools.mk
PYTHON_EXE ?= python3

.PHONY: cts route eco window closure final gds signoff record check-clocks

# Every layout stage from the tree on runs on 8 threads; the window's six one-corner hold sessions run
# on 2 threads each, beside each other.
$(CTS_DB) $(ROUTE_DB) $(ECO_DB) $(WINDOW_DB) $(CLOSURE_DB) $(FINAL_DB) check-clocks check-clocks-negative: private PNR_THREADS := 8

# From the ECO on, clk_cxl is timed at 831 ps, the period that sign-off checks (Specification, Clocks and
# resets), so that its setup repair closes the clk_cxl paths against it. Timed so from synthesis on, the
# tree stage grew by 200 um2 and its memory port hold broke (run record of the area recovery).
$(ECO_DB) $(WINDOW_DB) $(CLOSURE_DB) $(FINAL_DB): private export CXL_PERIOD := 831

# CLOCK TREE, SKEW SCHEDULE AND REPAIR
cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	LOAD_DB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/cts.tcl,$(@D)/cts.log)
	cat $(@D)/slack.txt $(@D)/schedule.txt

# GLOBAL AND DETAILED ROUTE
route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	LOAD_DB=$(CTS_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/route.tcl,$(@D)/route.log)
	cat $(@D)/groute.txt $(@D)/slack.txt

# ECO ON THE ROUTED DATABASE
eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl flow/eco_route.tcl flow/scan.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	LOAD_DB=$(ROUTE_DB) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/before.txt $(@D)/slack.txt $(@D)/shift.txt $(@D)/schedule.txt

# MEMORY PORT WINDOW, TIMED ONE CORNER AND ONE MODE AT A TIME
# The routed layout's wires are extracted once, by the open extractor as the finished layout's are; the
# open timer then finds the hold buffers on paths
# that miss setup at the slow corner in func, and times their hold in the six corner and mode pairs
# side by side; last, the buffers that every pair allows are taken out and their nets routed again
# (flow/layout_spef.tcl, flow/window_judge.tcl, flow/window_apply.tcl). The same sessions time a slower
# threshold twin for each cell on the memory port's input paths, which the last step gives the cells
# whose hold misses where every pair allows it.
WINDOW_SCENES := SS_func SS_shift TT_func TT_shift FF_func FF_shift
WINDOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# Run-time copies of the kit's sequential libraries whose clock gates time their clock arc without the
# condition on ENA and SE (flow/corner_session.tcl says why).
WINDOW_SEQ_LIBS := $(wildcard $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_*_nldm_*.lib*))
ICG_CONDITION := when : "(ENA) + (!ENA \* SE)";
window_judge = FLOW_THREADS=$(3) LEF_FILES="$(WINDOW_LEFS)" DEF_FILE=$(ECO_DB:.odb=.def) TIMING_SEQ_DIR=$(WINDOW_DIR)/lib \
  SPEF_FILE=$(WINDOW_DIR)/eco.spef openroad -no_init -no_splash -exit flow/window_judge.tcl > $(2) 2>&1
window: $(WINDOW_DB)

$(WINDOW_DB): $(ECO_DB) flow/layout_spef.tcl flow/window_judge.tcl flow/corner_session.tcl flow/window_apply.tcl \
    flow/eco_route.tcl \
    $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -rf $@ $(@D)/*.tsv $(@D)/*.log $(@D)/eco.spef $(@D)/lib
	mkdir -p $(@D)/lib
	for lib in $(WINDOW_SEQ_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  [ $$(zcat -f $$lib | grep -c '$(ICG_CONDITION)') -gt 0 ] \
	    || { echo "WINDOW no clock gate condition in $$lib"; exit 1; }; \
	  zcat -f $$lib | sed '/$(ICG_CONDITION)/d' > $(@D)/lib/$$name; \
	done
	ls $(@D)/lib | wc -l
	LEF_FILES="$(WINDOW_LEFS)" DEF_FILE=$(ECO_DB:.odb=.def) SPEF_FILE=$(@D)/eco.spef \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -threads 8 -no_init -no_splash -exit flow/layout_spef.tcl > $(@D)/spef.log 2>&1 \
	  || { grep -E 'rror|SPEF' $(@D)/spef.log; exit 1; }
	grep -c '^SPEF via' $(@D)/spef.log
	status=0; \
	SDC_FILE=$(FUNC_SDC) TIMING_CORNER=SS WINDOW_SETUP=1 WINDOW_OUT=$(@D)/candidates.tsv WINDOW_FASTER_OUT=$(@D)/faster.tsv \
	  $(call window_judge,,$(@D)/judge_setup.log,6) & setup=$$!; \
	SDC_FILE=$(FUNC_SDC) TIMING_CORNER=FF WINDOW_HOLD_LIST=1 WINDOW_OUT=$(@D)/hold_func.tsv \
	  $(call window_judge,,$(@D)/judge_hold_func.log,2) & func=$$!; \
	SDC_FILE=$(SHIFT_SDC) TIMING_CORNER=FF WINDOW_HOLD_LIST=1 WINDOW_OUT=$(@D)/hold_shift.tsv \
	  $(call window_judge,,$(@D)/judge_hold_shift.log,2) & shift=$$!; \
	for pid in $$setup $$func $$shift; do wait $$pid || status=1; done; \
	for log in $(@D)/judge_setup.log $(@D)/judge_hold_func.log $(@D)/judge_hold_shift.log; do \
	  grep -q '^WINDOW done' $$log || { echo "WINDOW $$log did not end"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { grep -h -E 'rror|WINDOW|Signal' $(@D)/judge_setup.log $(@D)/judge_hold_*.log; exit 1; }
	sort -u $(@D)/hold_func.tsv $(@D)/hold_shift.tsv $(@D)/faster.tsv > $(@D)/swaps.tsv
	status=0; pids=; \
	for scene in $(WINDOW_SCENES); do \
	  corner=$${scene%_*}; mode=$${scene#*_}; \
	  SDC_FILE=constraints/$$mode.sdc TIMING_CORNER=$$corner \
	    WINDOW_CANDIDATES=$(@D)/candidates.tsv WINDOW_OUT=$(@D)/$$scene.tsv \
	    WINDOW_SWAPS=$(@D)/swaps.tsv WINDOW_SWAP_TABLE=$(@D)/$$scene.swaps.tsv \
	    $(call window_judge,,$(@D)/judge_$$scene.log,2) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for scene in $(WINDOW_SCENES); do \
	  grep -q '^WINDOW done' $(@D)/judge_$$scene.log || { echo "WINDOW judge_$$scene.log did not end"; status=1; }; \
	  [ $$(wc -l < $(@D)/$$scene.swaps.tsv) -eq $$(wc -l < $(@D)/swaps.tsv) ] \
	    || { echo "WINDOW $$scene.swaps.tsv does not time every choice"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { grep -h -E 'rror|WINDOW|Signal' $(@D)/judge_*.log; exit 1; }
	LOAD_DB=$(ECO_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) WINDOW_CANDIDATES=$(@D)/candidates.tsv \
	  WINDOW_HOLD_TABLES="$(foreach scene,$(WINDOW_SCENES),$(@D)/$(scene).tsv)" \
	  WINDOW_SWAP_TABLES="$(foreach scene,$(WINDOW_SCENES),$(@D)/$(scene).swaps.tsv)" WINDOW_FASTER=$(@D)/faster.tsv \
	  $(call pnr_run,flow/window_apply.tcl,$(@D)/window.log)
	cat $(@D)/window.txt

# FINAL DATABASE, NETLIST AND PICTURE
final: $(FINAL_DB) $(FINAL)/$(TOP).png $(FINAL)/$(TOP)_floorplan.png

# CLOSURE ECO
# The last edits that sign-off's timing of the layout asked for, on named cells (flow/closure.tcl).
closure: $(CLOSURE_DB)

$(CLOSURE_DB): $(WINDOW_DB) flow/closure.tcl flow/eco_route.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	LOAD_DB=$(WINDOW_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/closure.tcl,$(@D)/closure.log) || { grep -E 'CLOSURE|rror' $(@D)/closure.log; exit 1; }
	grep '^CLOSURE' $(@D)/closure.log

$(FINAL_DB): $(CLOSURE_DB) flow/final.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	LOAD_DB=$(CLOSURE_DB) SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(@D) \
	  $(call pnr_run,flow/final.tcl,$(@D)/final.log)
	cat $(@D)/slack.txt

$(FINAL)/$(TOP).png: $(FINAL_DB) flow/image.tcl
	DEF_FILE=$(FINAL)/$(TOP).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(FINAL)/image.log 2>&1

# Macros, unit regions and pin edges, without wires.
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FINAL)/$(TOP)_floorplan.png: $(FINAL_DB) flow/floorplan_image.py
	$(PYTHON_EXE) flow/floorplan_image.py --def $(FINAL)/$(TOP).def --out $@ $(IMAGE_LEFS) > $(FINAL)/floorplan_image.log 2>&1

# GDS
# The cells' layouts come from the kit's libraries. The macros have none, so they stay as their
# abstracts.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL)/$(TOP).def --out $@ \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(FINAL)/gds.log 2>&1 || { tail $(FINAL)/gds.log; exit 1; }
	tail -3 $(FINAL)/gds.log

# CHECKS
CHECK_CLOCKS_DB ?= $(FINAL_DB)

check-clocks:
	rm -f $(dir $(CHECK_CLOCKS_DB))clocks.txt
	LOAD_DB=$(CHECK_CLOCKS_DB) SDC_FILE=$(FUNC_SDC) CHECK_OUT=$(dir $(CHECK_CLOCKS_DB))clocks.txt \
	  $(call pnr_run,scripts/check_clocks.tcl,$(dir $(CHECK_CLOCKS_DB))check_clocks.log); \
	status=$$?; \
	grep -E '^(PASS|FAIL|CLOCKS)' $(dir $(CHECK_CLOCKS_DB))clocks.txt 2>/dev/null \
	  || grep -E 'rror' $(dir $(CHECK_CLOCKS_DB))check_clocks.log; \
	[ $$status -eq 0 ] && grep -q '^CLOCKS PASS' $(dir $(CHECK_CLOCKS_DB))clocks.txt

# The clock check must fail on a layout whose gated branch is late: a chain of buffers after one gate.
CHECK_CLOCKS_GATE ?= u_rsp_fifo.g_entry[0].u_gate.u_icg
.PHONY: check-clocks-negative
check-clocks-negative:
	@if $(MAKE) --no-print-directory check-clocks CHECK_CLOCKS_DELAY='$(CHECK_CLOCKS_GATE)' > /dev/null 2>&1; then \
	  echo "CLOCKS NEGATIVE FAIL the check passed a layout with a delayed gated branch"; exit 1; \
	fi; \
	grep -E '^(FAIL .*skew|branch)' $(dir $(CHECK_CLOCKS_DB))clocks.txt; \
	grep -q '^FAIL .*clk_core skew' $(dir $(CHECK_CLOCKS_DB))clocks.txt \
	  && echo "CLOCKS NEGATIVE PASS the check failed the delayed gated branch"

# SETUP PATH CLASSES
# Failing setup endpoints of a layout at the slow corner, grouped by start and end unit, with the data
# path of each class's worst path. A routed layout is timed on its extracted parasitics, a placed one
# (PATHS_SPEF empty) on estimated wires, with ideal clocks or, with PATHS_TREE=1, its built tree.
PATHS_DB ?= $(FINAL_DB)
PATHS_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef
PATHS_TREE ?= 0
PATHS_DIR ?= build/paths
PATHS_TITLE ?= Failing setup paths at SS
.PHONY: path-classes
path-classes:
	@mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/paths.tsv $(PATHS_DIR)/classes.rst $(PATHS_DIR)/worst.txt
	LOAD_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) PATHS_TREE=$(PATHS_TREE) SDC_FILE=$(FUNC_SDC) PATHS_OUT=$(PATHS_DIR)/paths.tsv \
	  $(call pnr_run,scripts/path_classes.tcl,$(PATHS_DIR)/paths.log)
	$(PYTHON_EXE) scripts/path_classes.py $(PATHS_DIR)/paths.tsv --title '$(PATHS_TITLE)' \
	  --out $(PATHS_DIR)/classes.rst --pins $(PATHS_DIR)/pins.tsv
	LOAD_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) PATHS_TREE=$(PATHS_TREE) SDC_FILE=$(FUNC_SDC) PINS_FILE=$(PATHS_DIR)/pins.tsv \
	  REPORT_OUT=$(PATHS_DIR)/worst.txt $(call pnr_run,scripts/path_classes.tcl,$(PATHS_DIR)/worst.log)

# PORT BUDGETS IN TWO TIMERS
# The worst port path of each port group and check at one corner of the final layout, timed in the
# layout tool's timer and in the open timer that sign-off runs, on the same DEF and the sign-off run's
# extracted wires, with the reference register that each check counts the budget from and the arrival
# that it takes there (scripts/port_reference.tcl). Both tables go to PORTREF_DIR side by side. The
# periods are sign-off's: clk_core at the released 833 ps, clk_cxl at 831 ps (constraints/grade.sdc).
PORTREF_CORNER ?= SS
PORTREF_SPEF ?= build/signoff/$(TOP)/parasitics/$(PORTREF_CORNER).spef
PORTREF_DIR ?= build/port_reference
# The clk_cxl input path whose cell delays the two timers read apart on the release 1.3 layout.
PORTREF_PATHS ?= host_rsp_ready u_host_if.out_line[1]$$_DFFE_PP_/D fall
portref_env = PORTREF_PATHS='$(PORTREF_PATHS)' LEF_FILES="$(WINDOW_LEFS)" DEF_FILE=$(FINAL_DB:.odb=.def) SPEF_FILE=$(PORTREF_SPEF) \
  SDC_FILE=$(FUNC_SDC) TIMING_CORNER=$(PORTREF_CORNER) CORE_PERIOD=833 CXL_PERIOD=831
.PHONY: port-reference
port-reference:
	@mkdir -p $(PORTREF_DIR)
	rm -f $(PORTREF_DIR)/*_$(PORTREF_CORNER).tsv $(PORTREF_DIR)/*_$(PORTREF_CORNER).rpt
	$(portref_env) TIMER=layout ROWS_OUT=$(PORTREF_DIR)/layout_$(PORTREF_CORNER).tsv \
	  REPORT_OUT=$(PORTREF_DIR)/layout_$(PORTREF_CORNER).rpt \
	  $(call pnr_run,scripts/port_reference.tcl,$(PORTREF_DIR)/layout_$(PORTREF_CORNER).log)
	$(portref_env) TIMER=open ROWS_OUT=$(PORTREF_DIR)/open_$(PORTREF_CORNER).tsv \
	  REPORT_OUT=$(PORTREF_DIR)/open_$(PORTREF_CORNER).rpt \
	  openroad -threads $(PNR_THREADS) -no_init -no_splash -exit scripts/port_reference.tcl \
	  > $(PORTREF_DIR)/open_$(PORTREF_CORNER).log 2>&1
	test -s $(PORTREF_DIR)/layout_$(PORTREF_CORNER).tsv && test -s $(PORTREF_DIR)/open_$(PORTREF_CORNER).tsv
	cat $(PORTREF_DIR)/layout_$(PORTREF_CORNER).tsv $(PORTREF_DIR)/open_$(PORTREF_CORNER).tsv | column -t -s '	'

# The sign-off command with the release bars, which compare the figures with runs/signoff.csv, then the
# project's own checks of the targets that it does not measure. Every step runs, and the target fails if
# any of them does.
OWN_CHECKS := check-clocks check-clocks-negative cell-shares xcheck scan-sim rtl-equiv rtl-equiv-negative fetch-cosim fetch-cosim-negative

signoff: $(FINAL_DB) $(FINAL)/$(TOP).png $(FINAL_GDS) handoff
	status=0; \
	signoff run signoff/$(TOP).toml -j 8 --release --out build/signoff/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL)/$(TOP).v CHECK_DB=$(FINAL_DB) || status=1; \
	done; \
	exit $$status

# 1.0 GHZ GRADE
# The released layout (clk_core at 833 ps), timed with clk_core at 1000 ps. Its port budgets are fixed in ns and
# hold does not depend on the period, so only this timing run is needed for the slower grade.
.PHONY: grade-1g0
grade-1g0: $(FINAL_DB) $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j 8 --only timing -D core_period=1000 --out build/signoff/grade_1g0

# RECORD
# A run of its own writes the layout's figures to runs/signoff.csv, which is then committed. Releases
# and CI compare with it.
record: $(FINAL_DB) $(FINAL)/$(TOP).png $(FINAL_GDS) handoff
	signoff run signoff/$(TOP).toml -j 8 --record --out build/signoff/record

# HAND-OFF VIEWS
include flow/handoff.mk

# AREA BREAKDOWN
# Count and area of a layout's cells by class and by unit, beside its synthesized netlist's, with the
# repair buffers by the step that put them in and by what their nets need (scripts/area_dump.tcl,
# scripts/area_breakdown.py). Any missing input or unparsed line fails the target.
AREA_DB ?= $(FINAL_DB)
AREA_NETLIST ?= $(SYNTH_NETLIST)
AREA_PLACED ?= $(PLACED_DEF)
AREA_DIR ?= build/area
AREA_TITLE ?= Area breakdown
.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(AREA_DIR)
	rm -f $(AREA_DIR)/layout.tsv $(AREA_DIR)/synth.tsv $(AREA_DIR)/breakdown.rst $(AREA_DIR)/buffers.tsv
	AREA_DB=$(AREA_DB) AREA_OUT=$(AREA_DIR)/layout.tsv \
	  $(call pnr_run,scripts/area_dump.tcl,$(AREA_DIR)/layout.log) || { grep -E 'AREA|rror' $(AREA_DIR)/layout.log; exit 1; }
	AREA_DB= AREA_NETLIST=$(AREA_NETLIST) AREA_OUT=$(AREA_DIR)/synth.tsv \
	  $(call pnr_run,scripts/area_dump.tcl,$(AREA_DIR)/synth.log) || { grep -E 'AREA|rror' $(AREA_DIR)/synth.log; exit 1; }
	$(PYTHON_EXE) scripts/area_breakdown.py $(AREA_DIR)/layout.tsv $(AREA_DIR)/synth.tsv --placed $(AREA_PLACED) \
	  --title '$(AREA_TITLE)' --out $(AREA_DIR)/breakdown.rst --roots $(AREA_DIR)/buffers.tsv
