source flow/setup.tcl
source flow/clocks.tcl

set out $::env(STAGE_DIR)
estimate_parasitics -placement

# MACRO SLACKS WITH IDEAL CLOCKS
# A macro clock that arrives early by E takes E from the paths into the macro and gives it to the
# paths out of it. Setup is read at the slow corner and hold at the fast one.
proc data_pins {inst clock_pin direction} {
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction==$direction"] {
    set name [get_property $pin lib_pin_name]
    if {$clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0]} {
      lappend pins $pin
    }
  }
  if {![llength $pins] && $direction eq "input"} {
    error "[get_full_name $inst] has no input pins on $clock_pin"
  }
  return $pins
}

proc worst_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $delay path at $corner for $args"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set file [open $out/schedule_derivation.txt w]
puts $file [format "%-11s %-48s %9s %9s %9s %9s" group pin setup_in setup_out hold_in hold_out]
set groups {}
set unbounded 1000.0
foreach member [scheduled_pins] {
  lassign $member group slow fast iterm
  set inst [get_cells [[$iterm getInst] getName]]
  set clock_pin [[$iterm getMTerm] getName]
  set inputs [data_pins $inst $clock_pin input]
  set outputs [data_pins $inst $clock_pin output]
  # A write clock launches nothing, so its paths out are left at a large figure.
  set figures [list [worst_slack max slow -to $inputs] $::unbounded [worst_slack min fast -to $inputs] $::unbounded]
  if {[llength $outputs]} {
    lset figures 1 [worst_slack max slow -through $outputs]
    lset figures 3 [worst_slack min fast -through $outputs]
  }
  puts $file [format "%-11s %-48s %9.1f %9.1f %9.1f %9.1f" $group [pin_name $iterm] {*}$figures]
  if {![dict exists $groups $group]} {
    dict set groups $group $figures
  } else {
    dict set groups $group [lmap old [dict get $groups $group] new $figures {expr {min($old, $new)}}]
  }
}

# OFFSETS
# Hold at the fast corner sets the fast offset: the latest that keeps the hold margin into the group
# when the tree lands a whole tolerance late, rounded down to 5 ps, and never late of the flops. A
# chain of buffers gives the slow offset from the fast one by the ratio of cell delays, and setup at
# the slow corner must hold that offset with the same margin on both sides.
set hold_margin 8.0
set setup_margin 30.0
set buffer_ratio 0.6
proc round_down {value} {
  expr {5.0 * floor($value / 5.0)}
}
proc round_near {value} {
  expr {5.0 * round($value / 5.0)}
}

puts $file ""
puts $file [format "%-11s %9s %9s %9s %9s %11s %13s %9s %9s %s" group setup_in setup_out hold_in hold_out \
  balanced fast_window fast slow check]
foreach {group figures} $groups {
  lassign $figures setup_in setup_out hold_in hold_out
  set balanced [expr {($setup_out - $setup_in) / 2.0}]
  set earliest [expr {-($hold_out - $hold_margin)}]
  set latest [expr {$hold_in - $hold_margin}]
  set fast [expr {min(0.0, [round_down [expr {$latest - $schedule_tolerance}]])}]
  set slow [round_near [expr {$fast / $buffer_ratio}]]
  set check ok
  if {$fast - $schedule_tolerance < $earliest} {
    set check "fast window too narrow"
  } elseif {$setup_in + $slow - $schedule_tolerance < $setup_margin} {
    set check "setup into the group"
  } elseif {$setup_out - $slow - $schedule_tolerance < $setup_margin} {
    set check "setup out of the group"
  }
  puts $file [format "%-11s %9.1f %9.1f %9.1f %9.1f %11.1f %6.1f:%6.1f %9.0f %9.0f %s" $group $setup_in \
    $setup_out $hold_in $hold_out $balanced $earliest $latest $fast $slow $check]
}
puts $file "balanced: slow offset in ps that equalizes setup into and out of the group (negative is early)"
puts $file "fast_window: fast offsets in ps that keep $hold_margin ps of hold into and out of the group"
puts $file "fast, slow: derived plan in ps; check: setup keeps $setup_margin ps at the slow plan within the tolerance"
close $file
