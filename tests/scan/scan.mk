SCAN_BUILD := build/checks/scan
SCAN_NETLIST ?= build/flow/place/placed.v
SCAN_REPORT ?= build/flow/place/place.log
SCAN_TIMEOUT ?= 1800

# SCAN SHIFT
# The netlist and its chain lines come from the placement stage, which stitches the chains.
.PHONY: scan-sim
scan-sim:
	@test -n "$(SIM4)" || { echo "SCAN FAIL no simulator command (SIM4)"; exit 1; }
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --bench tests/scan/scan_shift_tb.sv --macros $(wildcard tb/models/*.v) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --sim "$(SIM4) $(SIM_GATE_FLAGS)" \
	  --build $(SCAN_BUILD) --timeout $(SCAN_TIMEOUT)
