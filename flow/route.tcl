set ::clock_tree_built 1
source flow/setup.tcl
source flow/stage_report.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Signals stay on M2 to M7. The M8 and M9 mesh carries only power, so no signal reaches it. Without
# -allow_congestion the global route stops with an error on any overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $out/groute_first.txt groute

# REPAIR ON GLOBAL ROUTES
# The tree is left as built, so that the skew schedule holds.
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report $out/groute.txt groute
write_db $out/groute.odb

# Detailed routing starts only near timing closure, because it takes most of the run.
set setup_slack [worst_slack -max -scene slow]
set hold_slack [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT) || $hold_slack < -$::env(ROUTE_HOLD_LIMIT)} {
  error [format "global route leaves setup %.1f ps and hold %.1f ps, so detailed routing is not started" \
           $setup_slack $hold_slack]
}

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
write_db $out/route.odb
write_def $out/route.def

# ANTENNAS
# The technology LEF of ASAP7 has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "ROUTE antenna violations $antennas"

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report $out/slack.txt route
