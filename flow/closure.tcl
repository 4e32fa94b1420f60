# CLOSURE ECO ON THE ROUTED LAYOUT
# Edits that sign-off's timing of this layout asked for and that the window stage has no choice for,
# each on a named cell. An edit stops the stage when its cell is missing, has another master or no
# longer drives the named endpoint, since the names hold only for the layout that they were made on.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_route.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# The cell, checked against its master and against the endpoint that its output reaches.
proc closure_cell {name master endpoint} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "CLOSURE no cell $name in the layout"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "CLOSURE $name is [[$inst getMaster] getName], not $master"
  }
  set reached 0
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only -flat] {
    if {[plain [get_full_name $pin]] eq $endpoint} {
      set reached 1
    }
  }
  if {!$reached} {
    error "CLOSURE $name does not reach $endpoint"
  }
  return $inst
}

# EDITS
# Each edit was timed on sign-off's parasitics of this layout, one corner a session, setup at SS and
# hold at FF after it (ps):
# - head_select_copy[5] missed setup by 5.3 ps with its hold buffer (20.3 ps at SS, 9.7 ps at FF) and
#   would miss hold by about 2.7 ps without it. The buffer goes and its late select takes the RVT twin
#   (11.2 ps more at SS, 3.8 ps at FF).
# - return_data[185] and [252] missed setup by 1.1 and 0.7 ps with 7.9 and 7.8 ps of hold. Their input
#   buffers take the next drive: +4.9 and +5.4 setup, 5.4 and 5.2 hold.
# - return_data[26] kept 0.7 ps of setup and 3.0 ps of hold. Its second hold buffer takes the next
#   drive: 2.1 setup, 2.4 hold.
set edits {
  {remove hold16918 BUFx3_ASAP7_75t_SL {u_fetch.head_select_copy[5]$_DFF_P_/D} {}}
  {swap remap10948 OAI22x1_ASAP7_75t_SL {u_fetch.head_select_copy[5]$_DFF_P_/D} OAI22x1_ASAP7_75t_R}
  {swap input8950 BUFx2_ASAP7_75t_SL {u_fetch.return_data[185]$_DFF_P_/D} BUFx3_ASAP7_75t_SL}
  {swap input9025 BUFx2_ASAP7_75t_SL {u_fetch.return_data[252]$_DFF_P_/D} BUFx3_ASAP7_75t_SL}
  {swap hold16926 BUFx2_ASAP7_75t_SL {u_fetch.return_data[26]$_DFF_P_/D} BUFx3_ASAP7_75t_SL}
}

set before [cell_states]
global_route -start_incremental
set removed {}
set nets {}
foreach edit $edits {
  lassign $edit action name master endpoint twin
  set inst [closure_cell $name $master $endpoint]
  if {$action eq "remove"} {
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    lappend removed $name
  } else {
    replace_cell $name $twin
  }
  puts "CLOSURE $action $name ($master) for $endpoint $twin"
}
if {[llength $removed]} {
  set count [llength [$block getInsts]]
  remove_buffers {*}$removed
  if {[llength [$block getInsts]] != $count - [llength $removed]} {
    error "CLOSURE took out [expr {$count - [llength [$block getInsts]]}] cells, not [llength $removed]"
  }
}
detailed_placement
check_placement
route_changes $before $nets

# ROUTING MARKERS
if {[info exists ::env(ROUTE_MEND_HOOK)] && $::env(ROUTE_MEND_HOOK) ne ""} {
  source $::env(ROUTE_MEND_HOOK)
  set markers "[mend_routing] left after mending"
} else {
  set markers "not mended (no ROUTE_MEND_HOOK)"
}
puts "CLOSURE [llength $edits] edits, routing markers: $markers"
check_placement
write_db $out/closure.odb
write_def $out/closure.def
