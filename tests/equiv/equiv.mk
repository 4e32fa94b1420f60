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
