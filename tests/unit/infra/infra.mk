# Unit testbenches of the memory wrappers, FIFOs, host port and APB registers.

INFRA_BUILD     ?= build/infra
INFRA_THREADS   ?= 2
INFRA_VERILATOR ?= verilator
INFRA_DIR       := tests/unit/infra

INFRA_VFLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(INFRA_THREADS) \
                --timescale 1ns/1ps --x-assign unique --x-initial unique

INFRA_MEM_SOURCES  := rtl/dru_sram_256x128.sv rtl/dru_sram_256x256.sv rtl/dru_regfile_64x64.sv \
                      tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/fakeregfile_64x64.v \
                      $(INFRA_DIR)/infra_mem_tb.sv
INFRA_GATE_SOURCES := rtl/dru_clock_gate.sv tests/models/ICGx2_ASAP7_75t_L.v
INFRA_FIFO_SOURCES := rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_reset_sync.sv rtl/dru_reset_mux.sv $(INFRA_GATE_SOURCES) \
                      rtl/dru_req_fifo.sv rtl/dru_rsp_fifo.sv \
                      $(INFRA_DIR)/infra_fifo_agent.sv $(INFRA_DIR)/infra_fifo_tb.sv
INFRA_HOST_SOURCES := rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_reset_sync.sv rtl/dru_reset_mux.sv $(INFRA_GATE_SOURCES) \
                      rtl/dru_req_fifo.sv rtl/dru_rsp_fifo.sv rtl/dru_host_if.sv $(INFRA_DIR)/infra_host_tb.sv
INFRA_APB_SOURCES  := rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_reset_sync.sv rtl/dru_reset_mux.sv $(INFRA_GATE_SOURCES) \
                      rtl/dru_apb_regs.sv rtl/dru_core_ctrl.sv \
                      $(INFRA_DIR)/infra_apb_tb.sv

# Runs as bench:plusargs, with commas between plusargs. A run passes when its last line before
# the simulator's own report is BENCH PASS and no line says BENCH FAIL or %Error.
INFRA_RUNS := mem:seed=1 mem:seed=2 \
              fifo:test=plain,seed=1 fifo:test=plain,seed=2,core_ps=1370 fifo:test=plain,seed=3,core_ps=730 \
              fifo:test=reset,seed=1 fifo:test=reset,seed=2,core_ps=1130 fifo:test=reset,seed=3,core_ps=870 \
              host:test=traffic,seed=1 host:test=traffic,seed=2,core_ps=1370 host:test=full \
              host:test=core_reset_line,seed=1,cxl_ps=998 host:test=core_reset_line,seed=2,core_ps=833 \
              host:test=core_reset_line,seed=3,core_ps=1370 \
              host:test=reset,seed=1 host:test=reset,seed=2,core_ps=870 \
              host:test=first_cycle \
              apb:test=regs apb:test=enable apb:test=inval apb:test=counters,seed=1 apb:test=counters,seed=2 \
              apb:test=core_held apb:test=snapshot_sweep,core_ps=833 apb:test=snapshot_sweep \
              apb:test=inval_sweep,core_ps=833 apb:test=inval_sweep

# A reset far below the minimum length must be caught by the FIFO checks. The core clock is set a
# little off clk_cxl, because with coincident edges the simulator's order of same-time processes
# decides the random traffic, and a clock gate anywhere in the model can change that order.
INFRA_MUST_FAIL := fifo:test=short,core_ps=1002

.PHONY: unit-infra lint-infra

# $(1) is the bench, $(2) its sources
define infra_bench
$$(INFRA_BUILD)/$(1)/Vinfra_$(1)_tb: $(2)
	@mkdir -p $$(@D)
	$$(INFRA_VERILATOR) $$(INFRA_VFLAGS) --Mdir $$(@D) --top-module infra_$(1)_tb -o Vinfra_$(1)_tb \
	  $(2) > $$(@D).log 2>&1 || { cat $$(@D).log; exit 1; }
endef

$(eval $(call infra_bench,mem,$(INFRA_MEM_SOURCES)))
$(eval $(call infra_bench,fifo,$(INFRA_FIFO_SOURCES)))
$(eval $(call infra_bench,host,$(INFRA_HOST_SOURCES)))
$(eval $(call infra_bench,apb,$(INFRA_APB_SOURCES)))

unit-infra: $(foreach b,mem fifo host apb,$(INFRA_BUILD)/$(b)/Vinfra_$(b)_tb)
	@failed=""; \
	for run in $(INFRA_RUNS) $(INFRA_MUST_FAIL); do \
	  bench=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/^/+/; s/,/ +/g'); \
	  log=$(INFRA_BUILD)/$$(echo $$run | tr ':,=' '___').log; \
	  timeout 120 $(INFRA_BUILD)/$$bench/Vinfra_$${bench}_tb $$args +verilator+rand+reset+2 > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $$log; \
	  then result=PASS; else result=FAIL; fi; \
	  case " $(INFRA_MUST_FAIL) " in *" $$run "*) \
	    if [ $$result = FAIL ]; then echo "PASS $$run (fails as it must)"; \
	    else echo "FAIL $$run (passed a reset below the minimum)"; failed="$$failed $$run"; fi ;; \
	  *) echo "$$result $$run"; [ $$result = PASS ] || failed="$$failed $$run" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

lint-infra:
	$(INFRA_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_host_if rtl/dru_pkg.sv rtl/dru_host_if.sv \
	  $(INFRA_GATE_SOURCES)
	$(INFRA_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_req_fifo rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_req_fifo.sv \
	  $(INFRA_GATE_SOURCES)
	$(INFRA_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_rsp_fifo rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_rsp_fifo.sv \
	  $(INFRA_GATE_SOURCES)
	$(INFRA_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_apb_regs rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_apb_regs.sv \
	  $(INFRA_GATE_SOURCES)
	$(INFRA_VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module dru_core_ctrl rtl/dru_pkg.sv rtl/dru_sync.sv rtl/dru_core_ctrl.sv \
	  $(INFRA_GATE_SOURCES)
	$(INFRA_VERILATOR) --lint-only -Wall --top-module dru_sram_256x128 rtl/dru_sram_256x128.sv tb/models/fakeram_256x128.v
	$(INFRA_VERILATOR) --lint-only -Wall --top-module dru_sram_256x256 rtl/dru_sram_256x256.sv tb/models/fakeram7_256x256.v
	$(INFRA_VERILATOR) --lint-only -Wall --top-module dru_regfile_64x64 rtl/dru_regfile_64x64.sv tb/models/fakeregfile_64x64.v
	$(INFRA_VERILATOR) --lint-only -Wall --top-module dru_reset_sync rtl/dru_reset_sync.sv rtl/dru_reset_mux.sv
