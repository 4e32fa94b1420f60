set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner sets the time unit, so the macros' Liberty (in ns) comes last.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# RVT supplies the port driver of the constraints. The clock gate that the RTL instantiates is LVT.
read_liberty [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty [glob $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
foreach macro $env(MACROS) {
  read_liberty $libs/$macro.lib
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan, so flops with Q, set or clear,
# latches and the scan flops themselves are kept out. Clock gates come only from the RTL, and RVT
# only where the RTL or the constraints name a cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG* *_ASAP7_75t_R}

# SOURCES
read_rtl -top $top {*}$env(RTL_FILES)

# Registers keep their names and polarity, so the equivalence check and the scan swap can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The test-mode bypass of each reset synchronizer keeps the gates of its text. Left free, it became one
# gate with a consensus term, through which the crossing search saw the reset pins reach every flop.
set_dont_touch [get_cells *.u_bypass]

# The memory port's ready selects stay single cells at the flops, as written. Left free, synthesis
# moved mem_req_ready three gates deep, where the port's 183 ps at 833 ps do not reach.
set_dont_touch [get_cells *ready_select]

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$top.v
