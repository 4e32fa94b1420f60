# MEMORY PORT WINDOW: TAKING OUT HOLD PADDING
# Reads the tables of the one-corner sessions (flow/window_judge.tcl): the hold buffers on paths that
# miss setup at the slow corner in func, and for each the hold slack that its paths keep without it in
# every corner and mode. A buffer is taken out where that slack is WINDOW_HOLD_MARGIN or more in all of
# them. Its nets are routed again. The estimate leaves out the driver's change of load and wire once
# the buffer is gone, so sign-off times the result.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_route.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set margin $::env(WINDOW_HOLD_MARGIN)

proc read_table {file_name} {
  set file [open $file_name]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $rows
}

set candidates [read_table $::env(WINDOW_CANDIDATES)]
set tables {}
foreach file_name $::env(WINDOW_HOLD_TABLES) {
  lappend tables [file rootname [file tail $file_name]] [read_table $file_name]
}

set report [open $out/window.txt w]
puts $report [format "%-12s %9s %9s  %s" buffer setup_ps delay_ps "hold without it (ps), by corner and mode"]
set removed {}
set nets {}
dict for {name figures} $candidates {
  lassign $figures setup delay
  set worst 1e9
  set holds {}
  foreach {scene rows} $tables {
    if {![dict exists $rows $name]} {
      error "WINDOW no hold figure for $name in $scene"
    }
    set after [lindex [dict get $rows $name] 2]
    lappend holds "$scene [format %.1f $after]"
    set worst [expr {min($worst, $after)}]
  }
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set verdict kept
  if {$worst >= $margin && [llength [$out_net getBTerms]] == 0} {
    set verdict removed
    lappend removed $name
    lappend nets [$in_net getName] [$out_net getName]
  }
  puts $report [format "%-12s %9.1f %9.1f  %s: %s" $name $setup $delay [join $holds ", "] $verdict]
}
puts $report "WINDOW [llength $removed] of [dict size $candidates] hold buffers taken out (hold margin $margin ps)"
close $report
puts "WINDOW [llength $removed] of [dict size $candidates] hold buffers taken out"

if {[llength $removed]} {
  # remove_buffers with a name that matches nothing takes out every buffer, the clock tree too, so
  # the names are matched first and the count is checked after.
  if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
    error "WINDOW not every buffer to take out is in the layout"
  }
  set count [llength [$block getInsts]]
  set before [cell_states]
  global_route -start_incremental
  remove_buffers {*}$removed
  if {[llength [$block getInsts]] != $count - [llength $removed]} {
    error "WINDOW took out [expr {$count - [llength [$block getInsts]]}] cells, not [llength $removed]"
  }
  route_changes $before $nets
}
check_placement
write_db $out/window.odb
write_def $out/window.def
