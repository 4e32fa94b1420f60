# MEMORY PORT WINDOW: ONE CORNER, ONE MODE
# The layout stages time both corners in one session. There the port budgets count from one reference
# register for both corners, where sign-off times one corner and one mode a run and takes the
# reference for that corner. On the memory port's inputs the two differ by as much as the window
# between setup at the slow corner and hold at the fast one (Specification, Speed grade). This session
# times the routed layout as sign-off does: one corner's libraries, one mode's constraints, the wires
# extracted from the layout (flow/window_spef.tcl), the constraints read once the wires are known. It
# runs in the open timer that sign-off runs, since the router's own timer reads the cells on these
# paths up to 2.5 ps faster at the fast corner with the same wires (tools/README.rst).
#
# With WINDOW_SETUP set, it lists the hold buffers on the worst path of each endpoint whose setup slack
# is under WINDOW_SETUP_MARGIN, with that slack and the buffer's delay on the path. With
# WINDOW_CANDIDATES set, it gives each listed buffer the hold slack through it less its delay from
# input to output: the hold slack that its paths keep in this corner and mode once it is taken out.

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
puts "WINDOW done"
