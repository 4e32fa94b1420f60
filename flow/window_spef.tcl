# MEMORY PORT WINDOW: WIRES FOR THE ONE-CORNER SESSIONS
# The routed layout's wires, extracted once with coupling for the sessions of flow/window_judge.tcl,
# which read the layout from its DEF.
set ::clock_tree_built 1
source flow/setup.tcl
set platform $::env(PLATFORM_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
