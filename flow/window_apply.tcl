# MEMORY PORT WINDOW: TAKING OUT HOLD PADDING
# Reads the tables of the one-corner sessions (flow/window_judge.tcl): the hold buffers on paths that
# miss setup at the slow corner in func, and for each the hold slack that its paths keep without it in
# every corner and mode. A buffer is taken out where that slack is WINDOW_HOLD_MARGIN or more in all of
# them. Its nets are routed again. The estimate leaves out the driver's change of load and wire once
# the buffer is gone, so sign-off times the result.
#
# Where the sessions also timed threshold swaps (WINDOW_SWAP_TABLES), a cell on a memory port input
# path whose hold slack is under WINDOW_HOLD_MARGIN in some corner and mode gets its slower twin if that
# raises the worst hold slack through it over all corners and modes and keeps its setup slack at
# WINDOW_SETUP_MARGIN or more in each, the largest gain first; a cell on a path that misses setup gets
# its faster twin where that leaves WINDOW_HOLD_MARGIN of hold in every corner and mode. A swapped cell
# keeps its place and its nets are routed again. Last, the router mends any marker that the routing left.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_route.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set margin $::env(WINDOW_HOLD_MARGIN)

# A swap table holds a row for each cell and choice: the cell's name and the choice's master are its key.
proc read_swap_table {file_name} {
  set file [open $file_name]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    dict set rows [lrange $fields 0 1] [lrange $fields 1 end]
  }
  close $file
  return $rows
}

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

# The state of every cell before any edit, and the router's incremental mode, so that the nets of cells
# that change their footprint or go are routed again at the end.
set ::cells_before [cell_states]
global_route -start_incremental

# Every swapped cell's nets are routed again, threshold twins of the same footprint too: in the router's
# incremental mode a swap drops the detailed wires of the cell's nets, and three port nets whose twins
# were left to keep their wires came out open at both ends.
proc swap_cell {name twin} {
  replace_cell $name $twin
  return moved
}

set candidates [read_table $::env(WINDOW_CANDIDATES)]
set tables {}
foreach file_name $::env(WINDOW_HOLD_TABLES) {
  lappend tables [file rootname [file tail $file_name]] [read_table $file_name]
}

set report [open $out/window.txt w]
puts $report [format "%-12s %9s %9s  %s" buffer setup_ps delay_ps "hold without it (ps), by corner and mode"]
# Each buffer's figures hold with the others in place, so at most one buffer is taken out on the paths
# to an endpoint (three on one port input took 22 ps of hold together). The candidates come worst
# setup first.
proc plain {name} {
  string map {\\ {}} $name
}
proc endpoints_of {name} {
  lmap pin [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
              -endpoints_only -flat] { plain [get_full_name $pin] }
}
set removed {}
set nets {}
set bared {}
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
  set ends [endpoints_of $name]
  set shared [llength [lmap end $ends { expr {[dict exists $bared $end] ? $end : [continue]} }]]
  if {$worst >= $margin && [llength [$out_net getBTerms]] == 0 && $shared} {
    set verdict "kept, another buffer on its paths is taken out"
  } elseif {$worst >= $margin && [llength [$out_net getBTerms]] == 0} {
    set verdict removed
    lappend removed $name
    lappend nets [$in_net getName] [$out_net getName]
    foreach end $ends {
      dict set bared $end 1
    }
  }
  puts $report [format "%-12s %9.1f %9.1f  %s: %s" $name $setup $delay [join $holds ", "] $verdict]
}
puts $report "WINDOW [llength $removed] of [dict size $candidates] hold buffers taken out (hold margin $margin ps)"

set swapped {}
set resized {}
if {[info exists ::env(WINDOW_SWAP_TABLES)] && $::env(WINDOW_SWAP_TABLES) ne ""} {
  set swap_tables {}
  foreach file_name $::env(WINDOW_SWAP_TABLES) {
    lappend swap_tables [file rootname [file tail $file_name]] [read_swap_table $file_name]
  }
  # The choices that the setup session listed for paths that miss setup are the faster ones.
  set faster_choices {}
  foreach {name twin} [join [dict keys [read_swap_table $::env(WINDOW_FASTER)]]] {
    dict set faster_choices [list $name $twin] 1
  }
  set first [lindex $swap_tables 1]
  set choices {}
  set faster {}
  dict for {key figures} $first {
    lassign $key name twin
    set worst_before 1e9
    set worst_after 1e9
    set setup_after 1e9
    set setup_before_min 1e9
    set endpoint ""
    foreach {scene rows} $swap_tables {
      if {![dict exists $rows $key]} {
        error "WINDOW no swap figure for $name to $twin in $scene"
      }
      lassign [dict get $rows $key] scene_twin end hold_before hold_after setup_before scene_setup_after
      if {$hold_before < $worst_before} {
        set worst_before $hold_before
        set endpoint $end
      }
      set worst_after [expr {min($worst_after, $hold_after)}]
      set setup_after [expr {min($setup_after, $scene_setup_after)}]
      set setup_before_min [expr {min($setup_before_min, $setup_before)}]
    }
    if {[dict exists $faster_choices $key]} {
      # A faster twin, for a path that misses setup.
      if {$setup_before_min < $::env(WINDOW_SETUP_MARGIN) && $setup_after > $setup_before_min && $worst_after >= $margin} {
        lappend faster [list [expr {$setup_after - $setup_before_min}] $name $twin $endpoint $setup_before_min \
                          $setup_after $worst_after]
      }
      continue
    }
    if {$worst_before < $margin && $worst_after > $worst_before && $setup_after >= $::env(WINDOW_SETUP_MARGIN)} {
      lappend choices [list [expr {$worst_after - $worst_before}] $name $twin $endpoint $worst_before $worst_after \
                         [expr {$setup_before_min - $setup_after}] $setup_after]
    }
  }
  # On one endpoint's path the swaps add up: each further swap counts the hold gained and the setup
  # spent by those already taken, and swaps stop once the hold margin is reached or the next one would
  # leave less than WINDOW_SETUP_MARGIN of setup.
  set taken {}
  foreach choice [lsort -real -decreasing -index 0 $choices] {
    lassign $choice gain name twin endpoint before after spent setup
    if {[dict exists $taken $endpoint]} {
      lassign [dict get $taken $endpoint] hold_now setup_now
    } else {
      set hold_now $before
      set setup_now [expr {$setup + $spent}]
    }
    if {$hold_now >= $margin || $setup_now - $spent < $::env(WINDOW_SETUP_MARGIN)} continue
    if {$name in $swapped || $name in $removed} continue
    dict set taken $endpoint [list [expr {$hold_now + $gain}] [expr {$setup_now - $spent}]]
    if {[swap_cell $name $twin] eq "moved"} {
      lappend resized $name
    }
    lappend swapped $name
    puts $report [format "swap %-12s to %-22s %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps (estimated)" $name $twin \
                    $endpoint $hold_now [expr {$hold_now + $gain}] $setup_now [expr {$setup_now - $spent}]]
  }
  puts $report "WINDOW [llength $swapped] cells given a slower twin ([llength $choices] could)"
  # A path that misses setup takes one faster twin, the largest gain, where the hold slack that it leaves
  # stays at the margin in every corner and mode. A hold buffer taken out above is not swapped, and an
  # endpoint that lost a hold buffer has gained its delay and takes no faster twin.
  set quick {}
  foreach choice [lsort -real -decreasing -index 0 $faster] {
    lassign $choice gain name twin endpoint before after hold_after
    if {[dict exists $quick $endpoint] || $name in $swapped || $name in $removed} continue
    if {[dict exists $bared [plain $endpoint]]} continue
    dict set quick $endpoint 1
    if {[swap_cell $name $twin] eq "moved"} {
      lappend resized $name
    }
    lappend swapped $name
    puts $report [format "swap %-12s to %-22s %s: setup %.1f to %.1f ps, hold after %.1f ps" $name $twin \
                    $endpoint $before $after $hold_after]
  }
  puts $report "WINDOW [dict size $quick] endpoints under setup given faster twins ([llength $faster] could)"
}
close $report
puts "WINDOW [llength $removed] of [dict size $candidates] hold buffers taken out, [llength $swapped] cells swapped"

if {[llength $removed]} {
  # remove_buffers with a name that matches nothing takes out every buffer, the clock tree too, so
  # the names are matched first and the count is checked after.
  if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
    error "WINDOW not every buffer to take out is in the layout"
  }
  set count [llength [$block getInsts]]
  remove_buffers {*}$removed
  if {[llength [$block getInsts]] != $count - [llength $removed]} {
    error "WINDOW took out [expr {$count - [llength [$block getInsts]]}] cells, not [llength $removed]"
  }
}
if {[llength $removed] || [llength $resized]} {
  route_changes $::cells_before $nets
} else {
  global_route -end_incremental
}

# ROUTING MARKERS
# The router's last pass can leave a marker or two that it does not mend (an M2 end of line beside a
# flop's pin on the first small-cell layouts). The router's own mending step, named by ROUTE_MEND_HOOK
# (a file that defines mend_routing), mends them here on the routed layout; without it the markers
# stay for the final stage's check and sign-off to report.
if {[info exists ::env(ROUTE_MEND_HOOK)] && $::env(ROUTE_MEND_HOOK) ne ""} {
  source $::env(ROUTE_MEND_HOOK)
  set markers "[mend_routing] left after mending"
} else {
  set markers "not mended (no ROUTE_MEND_HOOK)"
}
puts "WINDOW routing markers: $markers"
set report [open $out/window.txt a]
puts $report "WINDOW [llength $resized] cells resized, routing markers: $markers"
close $report
check_placement
write_db $out/window.odb
write_def $out/window.def
