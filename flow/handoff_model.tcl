set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# With several corners loaded, the fast model would take the slow clock-to-output delays.
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
# The macros have a typical view only, which stands in at every corner.
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND CONSTRAINTS
# The parasitics come first, so that the port budgets find the mean clock arrival on extracted wires.
read_db $::env(LOAD_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SLACK
# For comparison with sign-off at the same corner.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner $::env(MODEL_FILE)
