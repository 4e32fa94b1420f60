# AREA RECOVERY ON THE ROUTED LAYOUT
# Repair sizes cells up for the timing of the moment, and many keep a larger drive than their paths
# need once the layout is routed: on the first layout with the kit's small cells, 5,000 cells of a
# larger drive had 30 ps or more of setup slack at SS (Specification, Area; run record of the area
# recovery, attempt 4). Each such cell takes a smaller drive of its own function and threshold voltage,
# judged on extracted wires in every scene of both modes:
#
# - a candidate is a cell off the clock network and off the memory port's input paths (which the window
#   stage closes), not a port register and outside the given keep-out boxes (the port columns and
#   RECOVER_PORT_REACH beside them), whose pins keep RECOVER_SETUP_SLACK of setup slack and
#   RECOVER_HOLD_SLACK of hold slack in every scene; a smaller drive only slows its own paths, so its
#   hold there can only grow;
# - all candidates first take the smallest drive of their family; then every scene is timed again, and
#   a resized cell goes back to its own size where a path through it ends under RECOVER_SETUP_FLOOR of
#   setup or RECOVER_HOLD_FLOOR of hold in any scene, or where a pin of its output net sees a transition
#   over RECOVER_SLEW; a cell sent back tries once more with the next smaller drive only;
# - the rounds repeat until no resized cell is sent back.
#
# The cells keep their place (a smaller drive has a narrower footprint); the caller routes their nets
# again.

# The smaller drives of a cell's own family (the same name but for the drive, the same threshold
# voltage, the same pins), largest first.
proc recover_smaller {master_name} {
  if {![regexp {^(.*)x(p?[0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master_name -> family drive vt]} {
    return {}
  }
  set own [lindex [get_lib_cells */$master_name] 0]
  set own_area [get_property $own area]
  set own_pins [lsort [lmap pin [get_lib_pins -of_objects $own] { get_name $pin }]]
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^x(p?[0-9]+f?)_ASAP7_75t_(L|SL|R)$} [string range $name [string length $family] end]]} continue
    if {[lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]] ne $own_pins} continue
    set area [get_property $cell area]
    if {$area < $own_area - 1e-6} {
      lappend found [list $area $name]
    }
  }
  return [lmap pair [lsort -real -decreasing -index 0 [lsort -unique $found]] { lindex $pair 1 }]
}

# Every cell on a clock network: from each clock's source port forward through buffers, inverters and
# clock gates, up to the clock pins of flops and macros. The timer does not mark the outputs of the
# tree's buffers as clock pins here, so the network is traced on the netlist.
proc recover_clock_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "RECOVER no clock source port found"
  }
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [scan_is_flop $inst]} continue
        dict set cells [$inst getName] 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

# Worst setup and hold slack over each cell's pins in the given modes (ps), as a dict of two-element
# lists; a pin with no timed path counts as unconstrained.
proc recover_slacks {names modes} {
  set slacks {}
  foreach name $names {
    dict set slacks $name {1e9 1e9}
  }
  foreach mode $modes {
    set_mode $mode
    foreach name $names {
      lassign [dict get $slacks $name] setup hold
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && $max < $setup} { set setup $max }
        if {$min ne "" && $min < $hold} { set hold $min }
      }
      dict set slacks $name [list $setup $hold]
    }
  }
  return $slacks
}

# Resized cells on the worst paths of endpoints under a floor, in one scene of one mode.
proc recover_on_paths {side mode scene floor resized} {
  set_mode $mode
  set hits {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      # The database escapes the brackets of a bus bit in a name, the timer does not.
      set name [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
      if {[dict exists $resized $name]} {
        dict set hits $name 1
      }
    }
  }
  return [dict keys $hits]
}

proc recover_area {modes setup_scenes hold_scenes excluded keepout} {
  # Scenes are given as pairs of mode and scene; keepout is a list of boxes (x0 y0 x1 y1, database
  # units) whose cells are left as they are.
  set block [ord::get_db_block]
  set options {}
  set excluded_names {}
  set clock_cells [recover_clock_cells]
  puts [format "RECOVER %d cells on clock networks are left as they are" [llength $clock_cells]]
  foreach name [concat $excluded $clock_cells] {
    dict set excluded_names $name 1
  }

  # CANDIDATES
  set left_out 0
  set_mode [lindex $modes 0]
  set families {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $excluded_names $name]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set inside 0
    foreach area $keepout {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set inside 1
      }
    }
    if {$inside} {
      incr left_out
      continue
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name]} continue
    if {![dict exists $families $master_name]} {
      dict set families $master_name [recover_smaller $master_name]
    }
    set smaller [dict get $families $master_name]
    if {![llength $smaller]} continue
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
        set clocked 1
      }
    }
    if {$clocked} continue
    # A cell that drives a macro pin or a port keeps its size: the transition check below passed an
    # inverter into an SRAM's ce_in that sign-off then read at 341 ps (run W2).
    set boundary 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set boundary 1
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set boundary 1
        }
      }
    }
    if {$boundary} {
      incr left_out
      continue
    }
    dict set options $name [list $master_name $smaller]
  }
  set slacks [recover_slacks [dict keys $options] $modes]
  dict for {name slack} $slacks {
    lassign $slack setup hold
    if {$setup >= 1e8 || $setup < $::env(RECOVER_SETUP_SLACK) || $hold < $::env(RECOVER_HOLD_SLACK)} {
      dict unset options $name
    }
  }
  puts [format "RECOVER %d candidates of a smaller drive (%d cells left out beside ports or macros)" \
          [dict size $options] $left_out]

  # ROUNDS
  # Each candidate holds a list of sizes still to try: first the smallest, then the next smaller one.
  set resized {}
  dict for {name option} $options {
    lassign $option own smaller
    if {[lindex $smaller end] ne [lindex $smaller 0]} {
      set tries [list [lindex $smaller end] [lindex $smaller 0]]
    } else {
      set tries [list [lindex $smaller 0]]
    }
    dict set resized $name [list $own $tries]
    replace_cell $name [lindex $tries 0]
  }
  for {set round 1} {$round <= 6 && [dict size $resized]} {incr round} {
    set back {}
    set reasons {setup 0 hold 0 slew 0}
    foreach {mode scene} [join $setup_scenes] {
      foreach name [recover_on_paths max $mode $scene $::env(RECOVER_SETUP_FLOOR) $resized] {
        if {![dict exists $back $name]} { dict incr reasons setup }
        dict set back $name 1
      }
    }
    foreach {mode scene} [join $hold_scenes] {
      foreach name [recover_on_paths min $mode $scene $::env(RECOVER_HOLD_FLOOR) $resized] {
        if {![dict exists $back $name]} { dict incr reasons hold }
        dict set back $name 1
      }
    }
    foreach mode $modes {
      set_mode $mode
      dict for {name entry} $resized {
        foreach pin [get_pins -of_objects [get_cells $name]] {
          if {[get_property $pin direction] ne "output"} continue
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq ""} continue
          foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $::env(RECOVER_SLEW)} {
              if {![dict exists $back $name]} { dict incr reasons slew }
              dict set back $name 1
            }
          }
        }
      }
    }
    puts [format "RECOVER round %d: %d resized, %d sent back (setup %d, hold %d, transition %d)" $round \
            [dict size $resized] [dict size $back] {*}[dict values $reasons]]
    if {![dict size $back]} break
    foreach name [dict keys $back] {
      lassign [dict get $resized $name] own tries
      set tries [lrange $tries 1 end]
      if {[llength $tries]} {
        replace_cell $name [lindex $tries 0]
        dict set resized $name [list $own $tries]
      } else {
        replace_cell $name $own
        dict unset resized $name
      }
    }
  }
  if {$round > 6} {
    # The last round's cells went back to a size that was not timed again: all of them go back.
    foreach name [dict keys $back] {
      if {[dict exists $resized $name]} {
        replace_cell $name [lindex [dict get $resized $name] 0]
        dict unset resized $name
      }
    }
    puts "RECOVER the rounds did not settle; the last round's cells keep their own size"
  }

  set saved 0.0
  dict for {name entry} $resized {
    lassign $entry own tries
    set saved [expr {$saved + [get_property [lindex [get_lib_cells */$own] 0] area] \
                       - [get_property [lindex [get_lib_cells */[lindex $tries 0]] 0] area]}]
  }
  puts [format "RECOVER %d cells take a smaller drive, %.1f um2 less cell area" [dict size $resized] $saved]
  return [dict keys $resized]
}
