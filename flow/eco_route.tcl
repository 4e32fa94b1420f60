# ECO HELPERS
# Extraction for timing, the state of every cell, and the routing of the nets that an edit touched.
# Shared by the ECO stage and the memory port's window stage. The caller sets ::platform and ::out.

proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

# Master and place of every cell, to find afterwards the nets whose pins were changed or moved.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# ROUTING AFTER AN EDIT
# Every net on a cell that is new, resized or moved, and every net named in extra, loses its wires and
# is routed again. The router can stop on pins of nets that the edit did not touch (DRT-1231). All
# signal wires are then taken out and the route is run again from the guides.
proc route_changes {before extra} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $extra {
    dict set touched $name 1
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO $count nets routed again"
  global_route -end_incremental

  set options [list -output_drc $::out/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
  if {[catch {detailed_route {*}$options} message]} {
    puts "ECO detailed route stopped: $message"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$options
  }
}
