ENGINE_BUILD := build/engine
ENGINE_SOURCES := rtl/dru_regfile_64x64.sv tb/models/fakeregfile_64x64.v \
	rtl/dru_engine_parser.sv rtl/dru_engine_copy.sv rtl/dru_engine_lines.sv rtl/dru_engine.sv \
	tests/unit/engine/tb_engine.sv
ENGINE_SEED ?= 1

.PHONY: unit-engine
unit-engine:
	mkdir -p $(ENGINE_BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_engine -Mdir $(ENGINE_BUILD)/obj $(ENGINE_SOURCES) > $(ENGINE_BUILD)/compile.log
	$(ENGINE_BUILD)/obj/Vtb_engine +verilator+seed+$(ENGINE_SEED)
