set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# TIMING LIBRARIES
# The macros have a typical view only, which stands in at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICG* *_ASAP7_75t_R}
