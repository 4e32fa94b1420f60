GATING_BUILD := build/checks/gating
GATING_TEST ?= workload
GATING_TIMEOUT ?= 900
GATING_SOURCES = $(RTL_FILES) tests/models/ICGx2_ASAP7_75t_L.v tests/gating/dru_gate_duty.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# OPEN CYCLES OF THE CLOCK GATES
# The testbench's workload run, with a counter bound into every clock gate. A run that fails, or
# prints no gate, fails the target.
.PHONY: gate-duty
gate-duty:
	@test -n "$(SIM4)" || { echo "GATING FAIL no simulator command (SIM4)"; exit 1; }
	@mkdir -p $(GATING_BUILD)
	@timeout $(GATING_TIMEOUT) $(SIM4) --top dru_tb $(GATING_SOURCES) +test=$(GATING_TEST) +period_ns=1 \
	  > $(GATING_BUILD)/$(GATING_TEST).log 2>&1; \
	status=$$?; \
	grep -E '^GATE_DUTY' $(GATING_BUILD)/$(GATING_TEST).log | sort > $(GATING_BUILD)/duty_$(GATING_TEST).txt; \
	tail -n 3 $(GATING_BUILD)/$(GATING_TEST).log; \
	if [ $$status -ne 0 ] || ! grep -v '^GATE_DUTY' $(GATING_BUILD)/$(GATING_TEST).log | tail -n 5 | grep -q 'BENCH PASS' \
	    || [ ! -s $(GATING_BUILD)/duty_$(GATING_TEST).txt ]; then \
	  echo "GATING FAIL simulator exit $$status or no gate counted, see $(GATING_BUILD)/$(GATING_TEST).log"; \
	  exit 1; \
	fi
	@cat $(GATING_BUILD)/duty_$(GATING_TEST).txt

# TABLE OF GATES
# The specification's table, from the bank list, both runs and the synthesized netlist.
.PHONY: gating-table
gating-table: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory gate-duty GATING_TEST=workload
	$(MAKE) --no-print-directory gate-duty GATING_TEST=raw
	python3 scripts/gating_table.py --banks doc/clock_gates.csv --netlist $(SYNTH_NETLIST) \
	  --duty $(GATING_BUILD)/duty_workload.txt --raw-duty $(GATING_BUILD)/duty_raw.txt --out doc/clock_gates.rst
