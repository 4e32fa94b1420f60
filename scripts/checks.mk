CHECK_BUILD := build/checks
CHECK_DB ?= build/flow/final/dru.odb

# CELL SHARES AND FLOORPLAN FIGURES
# The figures land in $(CHECK_BUILD)/cell_shares.txt. A run that stops before writing them fails.
.PHONY: cell-shares
cell-shares: PNR_THREADS := 2
cell-shares:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/cell_shares.txt
	@CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_BUILD)/cell_shares.txt \
	  $(call pnr_run,scripts/cell_shares.tcl,$(CHECK_BUILD)/cell_shares.log); \
	status=$$?; \
	cat $(CHECK_BUILD)/cell_shares.txt 2>/dev/null || grep -E '^CELLS FAIL|ERROR' $(CHECK_BUILD)/cell_shares.log; \
	if [ $$status -ne 0 ] || ! grep -q '^CELLS PASS' $(CHECK_BUILD)/cell_shares.txt 2>/dev/null; then \
	  echo "CELLS FAIL exit $$status, see $(CHECK_BUILD)/cell_shares.log"; \
	  exit 1; \
	fi
