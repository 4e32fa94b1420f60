# Unit tests of the fetch unit and the response mux.

FETCH_BUILD     ?= build/fetch
FETCH_THREADS   ?= 2
FETCH_SEED      ?= 1
FETCH_VERILATOR ?= verilator

FETCH_RTL := rtl/dru_pkg.sv rtl/dru_sram_256x128.sv tb/models/fakeram_256x128.v \
             rtl/dru_clock_gate.sv tests/models/ICGx2_ASAP7_75t_L.v \
             rtl/dru_fetch_lane.sv rtl/dru_late_select.sv rtl/dru_fetch.sv
RSP_MUX_RTL := rtl/dru_pkg.sv rtl/dru_clock_gate.sv tests/models/ICGx2_ASAP7_75t_L.v rtl/dru_rsp_mux.sv

FETCH_TESTS   := mixed order far full fill badtag latency rate rate_near rate_spread rate_slow reset reset_skew discard target
RSP_MUX_TESTS := mixed stall discard reset_busy

FETCH_VFLAGS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -j $(FETCH_THREADS) --x-assign unique --x-initial unique

.PHONY: unit-fetch lint-fetch

$(FETCH_BUILD)/fetch_tb/Vfetch_tb: $(FETCH_RTL) tests/unit/fetch/fetch_tb.sv
	@mkdir -p $(FETCH_BUILD)
	$(FETCH_VERILATOR) $(FETCH_VFLAGS) --Mdir $(FETCH_BUILD)/fetch_tb --top-module fetch_tb \
	  -o Vfetch_tb $(FETCH_RTL) tests/unit/fetch/fetch_tb.sv

$(FETCH_BUILD)/rsp_mux_tb/Vrsp_mux_tb: $(RSP_MUX_RTL) tests/unit/fetch/rsp_mux_tb.sv
	@mkdir -p $(FETCH_BUILD)
	$(FETCH_VERILATOR) $(FETCH_VFLAGS) --Mdir $(FETCH_BUILD)/rsp_mux_tb --top-module rsp_mux_tb \
	  -o Vrsp_mux_tb $(RSP_MUX_RTL) tests/unit/fetch/rsp_mux_tb.sv

# Every run must end on BENCH PASS; the list of misses is printed before failing.
unit-fetch: $(FETCH_BUILD)/fetch_tb/Vfetch_tb $(FETCH_BUILD)/rsp_mux_tb/Vrsp_mux_tb
	@failed=""; \
	for t in $(FETCH_TESTS); do \
	  $(FETCH_BUILD)/fetch_tb/Vfetch_tb +test=$$t +seed=$(FETCH_SEED) +verilator+rand+reset+2 > $(FETCH_BUILD)/fetch_$$t.log 2>&1; \
	  if grep -qx "BENCH PASS" $(FETCH_BUILD)/fetch_$$t.log && ! grep -q "BENCH FAIL\|%Error" $(FETCH_BUILD)/fetch_$$t.log; then echo "PASS fetch $$t"; \
	  else echo "FAIL fetch $$t"; failed="$$failed fetch_$$t"; fi; \
	done; \
	for t in $(RSP_MUX_TESTS); do \
	  $(FETCH_BUILD)/rsp_mux_tb/Vrsp_mux_tb +test=$$t +seed=$(FETCH_SEED) +verilator+rand+reset+2 > $(FETCH_BUILD)/rsp_mux_$$t.log 2>&1; \
	  if grep -qx "BENCH PASS" $(FETCH_BUILD)/rsp_mux_$$t.log && ! grep -q "BENCH FAIL\|%Error" $(FETCH_BUILD)/rsp_mux_$$t.log; then echo "PASS rsp_mux $$t"; \
	  else echo "FAIL rsp_mux $$t"; failed="$$failed rsp_mux_$$t"; fi; \
	done; \
	grep -h "^FIGURE" $(FETCH_BUILD)/fetch_*.log || true; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

lint-fetch:
	$(FETCH_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_fetch $(FETCH_RTL)
	$(FETCH_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_rsp_mux $(RSP_MUX_RTL)
