# RTL-TO-RTL EQUIVALENCE
# The restructured parser against the release 1.1 parser (commit 1773c75): every port and state register
# by sequential induction, with the bank clock gates as load enables on both sides. The negative run
# swaps the lower bank select of the new side and must fail.
RTL_EQUIV_BASE ?= 1773c75
RTL_EQUIV_DIR := build/rtl-equiv
RTL_EQUIV_SCRIPT = read_slang -D SYNTHESIS $(RTL_EQUIV_DIR)/base.sv $(RTL_EQUIV_DIR)/$(1).sv tests/equiv/stub.sv \
  --top parser_base --top parser_new; proc; opt_clean; equiv_make parser_base parser_new equiv; \
  hierarchy -top equiv; equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert

.PHONY: rtl-equiv rtl-equiv-negative
rtl-equiv:
	@mkdir -p $(RTL_EQUIV_DIR)
	git show $(RTL_EQUIV_BASE):rtl/dru_engine_parser.sv > $(RTL_EQUIV_DIR)/release.sv
	python3 tests/equiv/rtl_pair.py $(RTL_EQUIV_DIR)/release.sv $(RTL_EQUIV_DIR)/base.sv --module parser_base --base
	python3 tests/equiv/rtl_pair.py rtl/dru_engine_parser.sv $(RTL_EQUIV_DIR)/new.sv --module parser_new
	timeout 600 yosys -p '$(call RTL_EQUIV_SCRIPT,new)' > $(RTL_EQUIV_DIR)/equiv.log 2>&1 \
	  || { grep -E 'Unproven|ERROR' $(RTL_EQUIV_DIR)/equiv.log | head; echo "RTL EQUIV FAIL parser"; exit 1; }
	grep -E 'Found [0-9]+ \$$equiv cells|proven' $(RTL_EQUIV_DIR)/equiv.log | tail -1
	@echo "RTL EQUIV PASS parser equals release $(RTL_EQUIV_BASE)"

rtl-equiv-negative: rtl-equiv
	python3 tests/equiv/rtl_pair.py rtl/dru_engine_parser.sv $(RTL_EQUIV_DIR)/broken.sv --module parser_new --break
	@if timeout 600 yosys -p '$(call RTL_EQUIV_SCRIPT,broken)' > $(RTL_EQUIV_DIR)/broken.log 2>&1; then \
	  echo "RTL EQUIV NEGATIVE FAIL the proof passed a broken parser"; exit 1; fi
	@grep -q 'unproven \$$equiv cells' $(RTL_EQUIV_DIR)/broken.log \
	  && echo "RTL EQUIV NEGATIVE PASS the proof failed the broken parser"

# FETCH CO-SIMULATION
# The fetch unit's request stage is not register for register like the release's, so it is compared
# with the release 1.1 fetch unit by simulation: every output in every cycle, from random inputs with
# resets, ready, returns and fills. This is a simulation, not a proof. The negative run swaps the two
# request entries at the port and must fail.
FETCH_COSIM_DIR := build/fetch-cosim
FETCH_COSIM_CYCLES ?= 500000
FETCH_COSIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -DSYNTHESIS --x-assign unique --x-initial unique -j 2
FETCH_COSIM_COMMON := rtl/dru_pkg.sv rtl/dru_sram_256x128.sv tb/models/fakeram_256x128.v rtl/dru_clock_gate.sv \
  tests/models/ICGx2_ASAP7_75t_L.v $(FETCH_COSIM_DIR)/fetch_release.sv $(FETCH_COSIM_DIR)/lane_release.sv \
  rtl/dru_fetch_lane.sv rtl/dru_late_select.sv tests/equiv/fetch_cosim_tb.sv

.PHONY: fetch-cosim fetch-cosim-negative
$(FETCH_COSIM_DIR)/fetch_release.sv $(FETCH_COSIM_DIR)/lane_release.sv: tests/equiv/equiv.mk
	@mkdir -p $(FETCH_COSIM_DIR)
	git show $(RTL_EQUIV_BASE):rtl/dru_fetch.sv \
	  | sed -e 's/^module dru_fetch$$/module dru_fetch_old/' -e 's/^    dru_fetch_lane #($$/    dru_fetch_lane_old #(/' \
	  > $(FETCH_COSIM_DIR)/fetch_release.sv
	git show $(RTL_EQUIV_BASE):rtl/dru_fetch_lane.sv | sed -e 's/^module dru_fetch_lane$$/module dru_fetch_lane_old/' \
	  > $(FETCH_COSIM_DIR)/lane_release.sv
	grep -q '^module dru_fetch_old' $(FETCH_COSIM_DIR)/fetch_release.sv
	grep -q 'dru_fetch_lane_old #(' $(FETCH_COSIM_DIR)/fetch_release.sv
	grep -q '^module dru_fetch_lane_old' $(FETCH_COSIM_DIR)/lane_release.sv

fetch-cosim: $(FETCH_COSIM_DIR)/fetch_release.sv $(FETCH_COSIM_DIR)/lane_release.sv
	verilator $(FETCH_COSIM_FLAGS) --Mdir $(FETCH_COSIM_DIR)/good --top-module fetch_cosim_tb -o Vcosim \
	  $(FETCH_COSIM_COMMON) rtl/dru_fetch.sv > $(FETCH_COSIM_DIR)/good.log 2>&1 || { tail $(FETCH_COSIM_DIR)/good.log; exit 1; }
	@for seed in 1 2 3; do \
	  $(FETCH_COSIM_DIR)/good/Vcosim +cycles=$(FETCH_COSIM_CYCLES) +verilator+seed+$$seed > $(FETCH_COSIM_DIR)/seed$$seed.log 2>&1; \
	  grep '^COSIM cycles' $(FETCH_COSIM_DIR)/seed$$seed.log; \
	  grep -qx 'COSIM PASS' $(FETCH_COSIM_DIR)/seed$$seed.log || { echo "FETCH COSIM FAIL seed $$seed"; exit 1; }; \
	done
	@echo "FETCH COSIM PASS"

fetch-cosim-negative: $(FETCH_COSIM_DIR)/fetch_release.sv $(FETCH_COSIM_DIR)/lane_release.sv
	sed 's/? request_entry\[1\]\[b\] : request_entry\[0\]\[b\]/? request_entry[0][b] : request_entry[1][b]/' \
	  rtl/dru_fetch.sv > $(FETCH_COSIM_DIR)/fetch_broken.sv
	@! cmp -s rtl/dru_fetch.sv $(FETCH_COSIM_DIR)/fetch_broken.sv || { echo "FETCH COSIM NEGATIVE FAIL nothing broken"; exit 1; }
	verilator $(FETCH_COSIM_FLAGS) --Mdir $(FETCH_COSIM_DIR)/broken --top-module fetch_cosim_tb -o Vcosim \
	  $(FETCH_COSIM_COMMON) $(FETCH_COSIM_DIR)/fetch_broken.sv > $(FETCH_COSIM_DIR)/broken.log 2>&1 || { tail $(FETCH_COSIM_DIR)/broken.log; exit 1; }
	@$(FETCH_COSIM_DIR)/broken/Vcosim +cycles=100000 +verilator+seed+1 > $(FETCH_COSIM_DIR)/broken_run.log 2>&1; \
	grep '^COSIM cycles' $(FETCH_COSIM_DIR)/broken_run.log; \
	grep -qx 'COSIM FAIL' $(FETCH_COSIM_DIR)/broken_run.log && echo "FETCH COSIM NEGATIVE PASS the broken fetch unit was caught" \
	  || { echo "FETCH COSIM NEGATIVE FAIL the broken fetch unit passed"; exit 1; }
