set ::clock_tree_built 1
source flow/setup.tcl
source flow/stage_report.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only, because decap cells placed after routing can come too close to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING CHECKS
detailed_route -check_only -output_drc $out/drc.rpt
set wiring_faults [check_wiring]
puts "FINAL wiring faults $wiring_faults"

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$top.v

# TIMING ON EXTRACTED WIRES
# The constraints are read again once the wires are extracted, so that the port budgets count from this
# layout's mean clock arrival.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
stage_report $out/slack.txt final
report_checks -path_delay max -group_path_count 5 -scene slow -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_ends.txt
