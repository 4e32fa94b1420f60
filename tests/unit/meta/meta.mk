META_BUILD ?= build/meta
META_BIN := $(META_BUILD)/obj/Vmeta_tb

META_SOURCES := \
  rtl/dru_pkg.sv \
  rtl/dru_clock_gate.sv \
  tests/models/ICGx2_ASAP7_75t_L.v \
  tb/models/fakeram_256x128.v \
  tb/models/fakeram7_256x256.v \
  rtl/dru_sram_256x128.sv \
  rtl/dru_sram_256x256.sv \
  rtl/dru_meta_mshr.sv \
  rtl/dru_meta_parked.sv \
  rtl/dru_meta_cache.sv \
  rtl/dru_dispatch.sv \
  tests/unit/meta/meta_tb.sv

META_RUNS := basic:1 far:1 set17:1 inval:1 close:1 drain:1 reset:1 random:1 random:2 random:3

$(META_BIN): $(META_SOURCES) tests/unit/meta/meta.mk
	mkdir -p $(META_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module meta_tb -Mdir $(META_BUILD)/obj -o Vmeta_tb $(META_SOURCES) > $(META_BUILD)/build.log 2>&1 || (tail -n 30 $(META_BUILD)/build.log; exit 1)

.PHONY: test-meta lint-meta

# A run passes when it prints BENCH PASS and neither a failure nor a failed assertion.
test-meta: $(META_BIN)
	@fail=0; \
	for run in $(META_RUNS); do \
	  name=$${run%%:*}; \
	  seed=$${run##*:}; \
	  log=$(META_BUILD)/$$name-$$seed.log; \
	  $(META_BIN) +test=$$name +seed=$$seed > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "PASS $$name seed $$seed"; \
	  else \
	    echo "FAIL $$name seed $$seed ($$log)"; \
	    fail=1; \
	  fi; \
	done; \
	exit $$fail

lint-meta:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_meta_cache $(filter-out tests/unit/%,$(META_SOURCES))
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_dispatch rtl/dru_pkg.sv rtl/dru_clock_gate.sv tests/models/ICGx2_ASAP7_75t_L.v rtl/dru_dispatch.sv
