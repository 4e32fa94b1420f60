# Hold and setup of the memory port's ready paths on a database after global routing, with global-route
# parasitics, for the speed grade's record (runs/speed_grade/attempt4_groute.txt). Run in the router with
# the flow's environment (PLATFORM_DIR, MACROS, DESIGN_TOP, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# FLOW_THREADS), LOAD_DB set to the database and SDC_FILE to constraints/func.sdc.
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay min -scene slow -group_path_count 4 -format end
report_checks -path_delay min -scene fast -group_path_count 4 -format end
report_checks -path_delay min -scene slow -to [get_pins {u_fetch.head_select_copy\[3\]$_DFF_P_/D}] -fields {slew cap input} -digits 1
report_checks -path_delay max -scene slow -to [get_pins {u_fetch.head_select_copy\[3\]$_DFF_P_/D}] -fields {slew cap input} -digits 1
report_checks -path_delay max -scene slow -group_path_count 10 -format end
