# MEMORY PORT WINDOW: ONE CORNER, ONE MODE
# The layout stages time both corners in one session. There the port budgets count from one reference
# register for both corners, where sign-off times one corner and one mode a run and takes the
# reference for that corner. On the memory port's inputs the two differ by as much as the window
# between setup at the slow corner and hold at the fast one (Specification, Speed grade). This session
# times the routed layout as sign-off does: one corner's libraries, one mode's constraints, the wires
# extracted from the layout (flow/layout_spef.tcl), the constraints read once the wires are known. It
# runs in the open timer that sign-off runs, since the router's own timer reads the cells on these
# paths up to 2.5 ps faster at the fast corner with the same wires (tools/README.rst).
#
# With WINDOW_SETUP set, it lists the hold buffers on the worst path of each endpoint whose setup slack
# is under WINDOW_SETUP_MARGIN, with that slack and the buffer's delay on the path. With
# WINDOW_CANDIDATES set, it gives each listed buffer the hold slack through it less its delay from
# input to output: the hold slack that its paths keep in this corner and mode once it is taken out.
#
# With WINDOW_HOLD_LIST set (at the fast corner), the session lists the cells on the worst hold path of
# each endpoint from a mem_* input under WINDOW_HOLD_MARGIN that have a slower twin of another threshold
# voltage (SLVT to LVT, LVT to RVT) or a smaller drive. With WINDOW_SWAPS set, each listed cell is given
# its twin in turn, and the worst hold and setup slack through it, with the endpoint of that hold path,
# are timed
# before and after into WINDOW_SWAP_TABLE; the cell then gets its own master back. With
# WINDOW_FASTER_OUT, the setup session also lists the cells on the worst setup path of each endpoint from
# a mem_* input under WINDOW_SETUP_MARGIN that have a faster twin (LVT to SLVT, RVT to LVT; a buffer is
# also offered the smallest SLVT buffer), which are timed the same way.

set_thread_count $::env(FLOW_THREADS)
source flow/corner_session.tcl

# Worst slack through a cell's output and the delay from its input to its output on that path, in ps.
proc window_through {name side} {
  set ends [find_timing_paths -path_delay $side -through [get_pins $name/Y] \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set input_arrival ""
  set delay ""
  foreach point [get_property $end points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y" && $input_arrival ne ""} {
      set delay [expr {[get_property $point arrival] - $input_arrival}]
    }
  }
  if {$delay eq ""} {
    error "WINDOW no delay through $name on its worst $side path"
  }
  list [get_property $end slack] $delay
}

# Worst slack through a cell's output pins on one side, and the endpoint of that path.
proc window_cell_slack {name side} {
  set pins {}
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

# The smaller drives of a cell's own family and threshold voltage (the same name but for the drive,
# and the same pins), the next smaller and the smallest: slower choices that also fit where the cell
# stands.
proc window_smaller {master} {
  if {![regexp {^(.*)x(p?[0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master -> family drive vt]} {
    return {}
  }
  set own [lindex [get_lib_cells */$master] 0]
  set own_area [get_property $own area]
  set own_pins [lsort [lmap pin [get_lib_pins -of_objects $own] { get_name $pin }]]
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^x(p?[0-9]+f?)_ASAP7_75t_(L|SL|R)$} [string range $name [string length $family] end]]} continue
    # The kit's smallest sizes (xp33, xp5 and the like) stay barred, as in the layout (flow/setup.tcl).
    if {[string match xp* [string range $name [string length $family] end]]} continue
    if {[lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]] ne $own_pins} continue
    set area [get_property $cell area]
    if {$area < $own_area - 1e-6} {
      lappend found [list $area $name]
    }
  }
  set names [lmap pair [lsort -real -decreasing -index 0 [lsort -unique $found]] { lindex $pair 1 }]
  lsort -unique [list {*}[lrange $names 0 0] {*}[lrange $names end end]]
}

# The cells on the worst hold path of each endpoint from a mem_* input whose hold slack is under the
# margin, with their slower twin of another threshold voltage (SLVT to LVT, LVT to RVT) and their
# smaller drives.
if {[info exists ::env(WINDOW_HOLD_LIST)]} {
  set out [open $::env(WINDOW_OUT) w]
  set ends [find_timing_paths -path_delay min -from [get_ports mem_*] -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $::env(WINDOW_HOLD_MARGIN)]
  set listed {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [$pin instance]
      set name [get_full_name $cell]
      # Flops keep their master: the open timer stopped with a segmentation fault in all six sessions
      # when a flop on these paths took a twin (run W5 of the area recovery).
      if {[dict exists $listed $name] || [llength [get_pins -quiet $name/CLK]]} continue
      set master [get_property $cell ref_name]
      set twins {}
      if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] ||
          [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
        if {[llength [get_lib_cells -quiet */$twin]]} {
          lappend twins $twin
        }
      }
      lappend twins {*}[window_smaller $master]
      if {[llength $twins]} {
        dict set listed $name $twins
      }
    }
  }
  set count 0
  dict for {name twins} $listed {
    foreach twin $twins {
      puts $out "$name\t$twin"
      incr count
    }
  }
  close $out
  puts [format "WINDOW %s %d memory port endpoints under %.1f ps of hold, %d cells with %d slower choices on their paths" \
          $tag [llength $ends] $::env(WINDOW_HOLD_MARGIN) [dict size $listed] $count]
  puts "WINDOW done"
  exit 0
}

set out [open $::env(WINDOW_OUT) w]
if {[info exists ::env(WINDOW_SETUP)]} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $::env(WINDOW_SETUP_MARGIN)]
  # The path ends go stale at the next search, so the names are taken first.
  set listed {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[regexp {^hold[0-9]+$} $name] && $name ni $listed} {
        lappend listed $name
      }
    }
  }
  set count [llength $ends]
  # The cells on these paths from a mem_* input that have a faster twin (LVT to SLVT, RVT to LVT).
  if {[info exists ::env(WINDOW_FASTER_OUT)]} {
    set faster [open $::env(WINDOW_FASTER_OUT) w]
    set twins {}
    foreach end [find_timing_paths -path_delay max -from [get_ports mem_*] -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $::env(WINDOW_SETUP_MARGIN)] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set cell_name [get_full_name [$pin instance]]
        if {[dict exists $twins $cell_name] || [llength [get_pins -quiet $cell_name/CLK]]} continue
        set master [get_property [$pin instance] ref_name]
        # A cell's faster choice is its SLVT (or LVT) twin; a buffer is also offered the smallest SLVT
        # buffer, which has the smallest input capacitance, for the port's net, and the smallest
        # footprint, so that it fits where the cell stands. The timing below decides which is faster.
        set choices {}
        if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] ||
            [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
          if {[llength [get_lib_cells -quiet */$twin]]} {
            lappend choices $twin
          }
        }
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} $master] && $master ne "BUFx2_ASAP7_75t_SL" &&
            "BUFx2_ASAP7_75t_SL" ni $choices} {
          lappend choices BUFx2_ASAP7_75t_SL
        }
        if {![llength $choices]} continue
        dict set twins $cell_name $choices
      }
    }
    dict for {cell_name choices} $twins {
      foreach twin $choices {
        puts $faster "$cell_name\t$twin"
      }
    }
    close $faster
    puts [format "WINDOW %s %d cells with a faster twin on memory port paths under %.1f ps of setup" \
            $tag [dict size $twins] $::env(WINDOW_SETUP_MARGIN)]
  }
  foreach name $listed {
    lassign [window_through $name max] slack delay
    puts $out [format "%s\t%.3f\t%.3f" $name $slack $delay]
  }
  puts [format "WINDOW %s %d endpoints under %.1f ps of setup, %d hold buffers on their worst paths" \
          $tag $count $::env(WINDOW_SETUP_MARGIN) [llength $listed]]
} else {
  set file [open $::env(WINDOW_CANDIDATES)]
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set name [lindex [split $line \t] 0]
    set found [window_through $name min]
    if {![llength $found]} {
      error "WINDOW no hold path through $name"
    }
    lassign $found slack delay
    puts $out [format "%s\t%.3f\t%.3f\t%.3f" $name $slack $delay [expr {$slack - $delay}]]
    incr count
  }
  close $file
  puts "WINDOW $tag $count hold buffers timed for hold"
}
close $out

if {[info exists ::env(WINDOW_SWAPS)]} {
  set out [open $::env(WINDOW_SWAP_TABLE) w]
  set file [open $::env(WINDOW_SWAPS)]
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name twin
    set own [get_property [get_cells $name] ref_name]
    set hold_before [window_cell_slack $name min]
    set setup_before [window_cell_slack $name max]
    if {![llength $hold_before] || ![llength $setup_before]} {
      error "WINDOW no timed path through $name"
    }
    replace_cell $name $twin
    set hold_after [window_cell_slack $name min]
    set setup_after [window_cell_slack $name max]
    replace_cell $name $own
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $twin [lindex $hold_before 1] \
      [lindex $hold_before 0] [lindex $hold_after 0] [lindex $setup_before 0] [lindex $setup_after 0]]
    incr count
  }
  close $file
  close $out
  puts "WINDOW $tag $count threshold swaps timed"
}
puts "WINDOW done"
