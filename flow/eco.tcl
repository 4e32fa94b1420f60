set ::clock_tree_built 1
source flow/setup.tcl
source flow/stage_report.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# TIMING AS ROUTED
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report $out/before.txt before

# CELLS BEFORE THE EDIT
# Master and place of every cell, to find afterwards the nets whose pins were changed or moved.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# REPAIR
# Sizing and buffers only, and the tree is left as built. Each step ends where nothing misses.
global_route -start_incremental
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_remap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# TOUCHED NETS
# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on pins of nets that the edit did not touch (DRT-1231). Their wires are then
# taken out too, all signal wires at worst, and the route is run again from the guides.
if {[catch {detailed_route -output_drc $out/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1} message]} {
  puts "ECO detailed route stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
write_db $out/eco.odb
write_def $out/eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report $out/slack.txt eco
