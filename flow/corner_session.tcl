# ONE CORNER
# The libraries of TIMING_CORNER only, the layout as DEF with its extracted wires, and the
# constraints read once the wires are known, as sign-off times a layout.
set platform $::env(PLATFORM_DIR)
set tag $::env(TIMING_CORNER)

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    if {![llength $found]} {
      error "CORNER no $group $vt library for corner $tag"
    }
    set file [lindex $found 0]
    # The kit's clock gates time their clock arc only when ENA or SE is 1; with SE held at 1 by case
    # analysis (shift mode) the open timer then passes no clock edge through them, the gated registers
    # drop out of the mean clock arrival that the port budgets count from, and the shift mode's port
    # paths read about 3 ps away from sign-off at FF. TIMING_SEQ_DIR holds run-time copies of the
    # sequential libraries without that condition (flow/backend.mk).
    if {$group eq "SEQ" && [info exists ::env(TIMING_SEQ_DIR)] && $::env(TIMING_SEQ_DIR) ne ""} {
      set file $::env(TIMING_SEQ_DIR)/[file rootname [file tail $file]][expr {[file extension $file] eq ".gz" ? "" : ".lib"}]
      if {![file exists $file]} {
        error "CORNER no run-time copy $file"
      }
    }
    read_liberty $file
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
