ENGINE_BUILD     ?= build/engine
ENGINE_THREADS   ?= 2
ENGINE_SEED      ?= 1
ENGINE_SEEDS     ?= $(ENGINE_SEED)
ENGINE_VERILATOR ?= verilator

# Every engine file takes part, so a unit split off the engine needs no change here. Packages are
# read first.
ENGINE_FILES   := $(sort $(wildcard rtl/dru_engine*.sv))
ENGINE_SOURCES := rtl/dru_pkg.sv $(filter %_pkg.sv,$(ENGINE_FILES)) \
	rtl/dru_regfile_64x64.sv tb/models/fakeregfile_64x64.v \
	rtl/dru_clock_gate.sv tests/models/ICGx2_ASAP7_75t_L.v \
	$(filter-out %_pkg.sv,$(ENGINE_FILES)) tests/unit/engine/tb_engine.sv

ENGINE_VFLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(ENGINE_THREADS) \
	--x-assign unique --x-initial unique

.PHONY: unit-engine

$(ENGINE_BUILD)/obj/Vtb_engine: $(ENGINE_SOURCES) tests/unit/engine/engine.mk
	mkdir -p $(ENGINE_BUILD)
	$(ENGINE_VERILATOR) $(ENGINE_VFLAGS) --top-module tb_engine -Mdir $(ENGINE_BUILD)/obj $(ENGINE_SOURCES) \
	  > $(ENGINE_BUILD)/compile.log 2>&1 || { tail -n 30 $(ENGINE_BUILD)/compile.log; exit 1; }

# A run passes when it ends on BENCH PASS with no %Error. The rate lines are printed either way.
unit-engine: $(ENGINE_BUILD)/obj/Vtb_engine
	@failed=""; \
	for seed in $(ENGINE_SEEDS); do \
	  log=$(ENGINE_BUILD)/seed_$$seed.log; \
	  timeout 120 $(ENGINE_BUILD)/obj/Vtb_engine +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  grep -E '^ERROR' $$log | grep -v '^ERROR rate' | head -n 10; \
	  grep -E '^(PIECES|RATE|BENCH)' $$log; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "%Error" $$log; then echo "PASS engine seed $$seed"; \
	  else echo "FAIL engine seed $$seed ($$log)"; failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed seeds:$$failed"; exit 1; fi
