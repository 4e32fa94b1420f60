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
    read_liberty [lindex $found 0]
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
