set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# FLOP MEAN AND SCHEDULED PINS
set members [scheduled_pins]
foreach corner $corners {
  set mean($corner) [flop_mean $corner]
}
set flops [llength [flop_clock_pins $schedule_clock]]

proc cell {text} {
  return "     - $text"
}

# INSERTION OF EVERY CLOCK
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - clock" [cell "flops"]
foreach corner $corners {
  lappend lines [cell "mean, $corner"] [cell "earliest, $corner"] [cell "latest, $corner"]
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [flop_clock_pins $clock]
  lappend lines "   * - $clock" [cell [llength $pins]]
  foreach corner $corners {
    set arrivals [lmap pin $pins { clock_arrival $pin $corner $clock }]
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [cell [format %.1f $average]] [cell [format %.1f [tcl::mathfunc::min {*}$arrivals]]] \
      [cell [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
  }
}

# SCHEDULE
lappend lines "" ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - group" [cell "clock pin"]
foreach corner $corners {
  lappend lines [cell "plan, $corner"] [cell "latency, $corner"] [cell "offset, $corner"]
}
lappend lines [cell "result"]

lappend lines "   * - flops" [cell "mean of $flops $schedule_clock flops"]
foreach corner $corners {
  lappend lines [cell "0"] [cell [format %.1f $mean($corner)]] [cell "0.0"]
}
lappend lines [cell ""]

set misses 0
foreach member $members {
  lassign $member group slow fast iterm
  set name [pin_name $iterm]
  lappend lines "   * - $group" [cell "``[string map {\\ {}} $name]``"]
  set met 1
  foreach corner $corners plan [list $slow $fast] {
    set latency [clock_arrival [get_pins $name] $corner]
    set offset [expr {$latency - $mean($corner)}]
    if {abs($offset - $plan) > $schedule_tolerance || abs($offset) > $schedule_limit} {
      set met 0
    }
    lappend lines [cell $plan] [cell [format %.1f $latency]] [cell [format %.1f $offset]]
  }
  lappend lines [cell [expr {$met ? "met" : "missed"}]]
  incr misses [expr {!$met}]
}

set file [open $::env(TABLE_FILE) w]
puts $file [join $lines \n]
close $file
puts "SCHEDULE [llength $members] clock pins, $misses off plan by more than $schedule_tolerance ps"
