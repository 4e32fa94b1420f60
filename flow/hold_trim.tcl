# HOLD PADDING ON PATHS THAT MISS SETUP
# Hold repair works on estimated wires, with a margin and in whole buffers, and some of its buffers
# were put in before the tree's last changes. On the memory port's input paths, whose window between
# setup at the slow corner and hold at the fast one is narrow, a path can then end with more hold
# slack at the fast corner than it needs while it misses setup at the slow one. Each hold buffer on
# such a path is taken out or changed for a faster cell, as far as every path through it keeps
# TRIM_HOLD_MARGIN of hold slack in every hold scene. The edits are judged on the extracted wires of
# the routed layout; the caller routes the changed nets again and times the result.

# Worst slack through a pin in one scene, and the delay from the given input pin to the pin on that
# path, in ps. A pin with no path gives an empty list.
proc trim_slack_through {pin input side scene} {
  set ends [find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $scene \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set delay 0.0
  set input_arrival ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $input} {
      set input_arrival [get_property $point arrival]
    } elseif {$name eq $pin && $input_arrival ne ""} {
      set delay [expr {[get_property $point arrival] - $input_arrival}]
    }
  }
  list [get_property $end slack] $delay
}

# Lowest hold slack through a pin over the hold scenes, each less the given share of the buffer's
# delay in that scene.
proc trim_hold_after {pin input scenes removed} {
  set worst 1e9
  foreach scene $scenes {
    set found [trim_slack_through $pin $input min $scene]
    if {![llength $found]} continue
    lassign $found slack delay
    set worst [expr {min($worst, $slack - $removed * $delay)}]
  }
  return $worst
}

proc trim_hold_padding {setup_scene hold_scenes margin faster_cells} {
  set block [ord::get_db_block]

  # Hold buffers on the worst path of each endpoint that misses setup, worst path first.
  set ends [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst_name [get_full_name [$pin instance]]
      if {[regexp {^hold[0-9]+$} $inst_name] && ![dict exists $candidates $inst_name]} {
        dict set candidates $inst_name [get_property $end slack]
      }
    }
  }
  puts [format "TRIM %d endpoints miss setup, with %d hold buffers on their worst paths" \
          [llength $ends] [dict size $candidates]]

  set removed {}
  set inputs {}
  set swapped 0
  set gained 0.0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output $name/Y
    set input $name/A
    set setup_before [lindex [trim_slack_through $output $input max $setup_scene] 0]
    if {$setup_before eq "" || $setup_before >= 0} continue

    # Taking the buffer out costs each hold path its delay and a little more, since the driver before it
    # takes over its load and its wire is routed again. The delay is read in each scene; 6 ps stand for
    # the rest, since on the first 833 ps layout sign-off read up to 5.5 ps less hold on such paths
    # than this estimate.
    set setup_delay [lindex [trim_slack_through $output $input max $setup_scene] 1]
    if {[trim_hold_after $output $input $hold_scenes 1] - 6.0 >= $margin} {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$in_net ne "NULL" && $out_net ne "NULL" && ![llength [$out_net getBTerms]]} {
        lappend inputs [$in_net getName] [$out_net getName]
        remove_buffers $name
        lappend removed $name
        set gained [expr {$gained + $setup_delay}]
        continue
      }
    }

    # Otherwise each faster cell is tried in place; the one that gains most setup and keeps the margin
    # stays.
    set master [[$inst getMaster] getName]
    set best $master
    set best_setup $setup_before
    foreach cell $faster_cells {
      if {$cell eq $master} continue
      replace_cell $name $cell
      set setup [lindex [trim_slack_through $output $input max $setup_scene] 0]
      if {$setup > $best_setup && [trim_hold_after $output $input $hold_scenes 0] >= $margin} {
        set best $cell
        set best_setup $setup
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      incr swapped
      set gained [expr {$gained + $best_setup - $setup_before}]
    }
  }
  puts [format "TRIM %d hold buffers taken out, %d changed for faster cells, %.1f ps of setup on their paths" \
          [llength $removed] $swapped $gained]
  return $inputs
}

# SLVT CELLS ON PATHS THAT STILL MISS SETUP
# The flow's timer and sign-off's differ by a few ps on the memory port, so endpoints within
# setup_margin of failing count too. On each such endpoint the capturing flop and the LVT cells of its worst
# path, from the end back, are tried as their SLVT twins. A swap stays where it gains setup at the
# endpoint and every path through the cell's signal pins keeps the hold margin in every hold scene;
# the faster clock-to-output of a flop shortens the hold paths that it launches, which this covers.
proc trim_worst_hold {inst scenes} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach scene $scenes {
      set found [trim_slack_through $pin_name $pin_name min $scene]
      if {[llength $found]} {
        set worst [expr {min($worst, [lindex $found 0])}]
      }
    }
  }
  return $worst
}

proc trim_endpoint_slack {endpoint scene} {
  set ends [find_timing_paths -path_delay max -to [get_pins $endpoint] -scenes $scene \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  get_property [lindex $ends 0] slack
}

proc trim_slvt {setup_scene hold_scenes setup_margin margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ends [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $setup_margin]
  set swapped 0
  set tried 0
  foreach end $ends {
    set endpoint_pin [get_property $end endpoint]
    if {[$endpoint_pin is_top_level_port]} continue
    set endpoint [get_full_name $endpoint_pin]
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {$name ni $names} {
        set names [linsert $names 0 $name]
      }
    }
    foreach name $names {
      set slack [trim_endpoint_slack $endpoint $setup_scene]
      if {$slack >= $setup_margin} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} continue
      incr tried
      replace_cell $name $twin
      if {[trim_endpoint_slack $endpoint $setup_scene] > $slack && [trim_worst_hold $inst $hold_scenes] >= $margin} {
        incr swapped
      } else {
        replace_cell $name $master
      }
    }
  }
  puts [format "TRIM %d endpoints within %.1f ps of setup; %d of %d LVT cells on their paths kept as SLVT" \
          [llength $ends] $setup_margin $swapped $tried]
}

# SLVT FLOPS IN A PORT COLUMN
# The registers of a port column (a group that placement made) take their SLVT twins, whose setup
# time at the slow corner and hold time at the fast one are both shorter. Each swap stays where every
# path through the flop's other pins, the hold paths that its faster clock-to-output launches among
# them, keeps the hold margin in every hold scene, or loses none where it had less.
proc trim_column_flops {group_name hold_scenes margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "TRIM no group $group_name in the layout"
  }
  set swapped 0
  set kept 0
  foreach inst [$group getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} continue
    set before [trim_worst_hold $inst $hold_scenes]
    replace_cell [$inst getName] $twin
    set after [trim_worst_hold $inst $hold_scenes]
    if {$after >= min($margin, $before)} {
      incr swapped
    } else {
      replace_cell [$inst getName] $master
      incr kept
    }
  }
  puts "TRIM $group_name: $swapped registers take SLVT flops, $kept stay LVT for hold"
}

# HOLD ON PORT INPUTS
# The flow's timer, with both corners loaded, reads hold on the memory port's inputs up to 2 ps better
# than sign-off, which times one corner at a time. Each endpoint of a path from the ports whose hold
# slack in a hold scene is under hold_margin gets slower twins of the cells on that path, port side
# first: RVT for an LVT cell and LVT for an SLVT one, whose delay at the fast corner rises by about
# half as much as at the slow one. A swap stays where it raises the endpoint's hold slack and its setup
# slack stays at setup_floor or more.
proc trim_hold_worst {endpoint scenes} {
  set worst 1e9
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}]
    }
  }
  return $worst
}

proc trim_port_hold {ports setup_scene hold_scenes hold_margin setup_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set endpoints {}
  foreach scene $hold_scenes {
    foreach end [find_timing_paths -path_delay min -from [get_ports $ports] -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $end endpoint]
      if {[$pin is_top_level_port]} continue
      dict set endpoints [get_full_name $pin] [get_property $end points]
    }
  }
  set swapped 0
  set short 0
  dict for {endpoint points} $endpoints {
    set names {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {$name ni $names && "$name/" ne [string range $endpoint 0 [string length $name]]} {
        lappend names $name
      }
    }
    foreach name $names {
      set hold [trim_hold_worst $endpoint $hold_scenes]
      if {$hold >= $hold_margin} break
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] == 0 &&
          [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] == 0} continue
      if {[$db findMaster $twin] eq "NULL"} continue
      replace_cell $name $twin
      if {[trim_hold_worst $endpoint $hold_scenes] > $hold &&
          [trim_endpoint_slack $endpoint $setup_scene] >= $setup_floor} {
        incr swapped
      } else {
        replace_cell $name $master
      }
    }
    if {[trim_hold_worst $endpoint $hold_scenes] < $hold_margin} {
      incr short
    }
  }
  puts [format "TRIM %d endpoints from the ports under %.1f ps of hold; %d cells made slower, %d endpoints still under" \
          [dict size $endpoints] $hold_margin $swapped $short]
}
