source flow/setup.tcl
source flow/scan.tcl

set out $::env(STAGE_DIR)
set density $::env(PLACE_DENSITY)

# Layout steps see scan_en free, so that scan_en gets a buffer tree and shift paths are repaired.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -timing_driven -density $density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
