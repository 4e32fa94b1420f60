XCHECK_BUILD := build/checks/xcheck
XCHECK_TIMEOUT ?= 600
XCHECK_SOURCES = $(RTL_FILES) $(wildcard tb/models/*.v) $(wildcard tests/models/*.v) tests/xcheck/dru_xcheck_tb.sv

# UNKNOWN OUTPUTS AFTER RESET
# Only a finished run that prints the pass line passes, so a missing file, a crash or a time-out fails.
.PHONY: xcheck
xcheck:
	@test -n "$(SIM4)" || { echo "XCHECK FAIL no simulator command (SIM4)"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@timeout $(XCHECK_TIMEOUT) $(SIM4) --top dru_xcheck_tb $(XCHECK_SOURCES) > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^XCHECK|ERROR|rror:' $(XCHECK_BUILD)/xcheck.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log; then \
	  echo "XCHECK FAIL simulator exit $$status, see $(XCHECK_BUILD)/xcheck.log"; \
	  exit 1; \
	fi
