# PORT BUDGETS AGAINST THE REFERENCE REGISTER, ONE CORNER
# The port budgets count from the clock arrival at one reference register, the one nearest the mean
# arrival (at_mean_arrival, from the procedures that sign-off provides). This session times one corner of a routed layout
# with its extracted wires, the way sign-off does, and writes, for each port group and each check, the
# worst slack, its port, the reference register and the arrival at it that the check used, the
# reconvergence credit, and that register's early and late clock arrival. Run in two timers on the same
# layout and parasitics, the rows show which of the two arrivals each takes for the reference register
# of a port budget.
#
# Inputs: PLATFORM_DIR, MACROS, LEF_FILES, DEF_FILE, SPEF_FILE, SDC_FILE, TIMING_CORNER (SS, TT or FF),
# TIMER (a label for the rows), ROWS_OUT, REPORT_OUT (the full report of each row's worst path), and
# PORTREF_PATHS: further paths to report in full in both timers, each as port, endpoint pin and its
# transition (rise or fall). Any missing part of a report stops the run with an error.

set timer $::env(TIMER)

suppress_message STA 1212
source flow/corner_session.tcl

# The reference register's line in a path report: the last register clock pin before the clock
# uncertainty (outputs, on the capture side) or before the input external delay (inputs, on the launch
# side), with its arrival in ps counted from the clock edge of that side of the check; the
# reconvergence credit, 0 where the report has none; the port and the slack.
proc reference_of {text direction} {
  set marker [expr {$direction eq "output" ? "clock uncertainty" : "input external delay"}]
  set previous ""
  set edge ""
  set found ""
  set found_edge ""
  set credit 0.0
  set port ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay at]} {
      set edge $at
    }
    if {[string match "*$marker*" $line] && $found eq ""} {
      set found $previous
      set found_edge $edge
    }
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    }
    if {[regexp {/CLK \(} $line]} {
      set previous $line
    }
    if {[regexp {^(Startpoint|Endpoint): (\S+) \((input|output) port} $line -> kind name]} {
      set port $name
    }
    if {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> value]} {
      set slack $value
    }
  }
  if {$found eq "" || $found_edge eq "" || $port eq "" || $slack eq ""
      || ![regexp {([-0-9.]+)\s+\^\s+(\S+)/CLK \(} $found -> at pin]} {
    error "PORTREF incomplete $direction report:\n$text"
  }
  list $port $slack $pin [format %.1f [expr {$at - $found_edge}]] $credit
}

proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 1 $pin/CLK]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "PORTREF no rising arrival at $pin/CLK:\n$text"
  }
  list $early $late
}

set rows [open $::env(ROWS_OUT) w]
set report [open $::env(REPORT_OUT) w]
puts $rows [join {timer corner group check slack_ps port reference used_ps credit_ps early_ps late_ps} \t]
foreach {group direction pattern} {
  mem_out output mem_* mem_in input mem_* host_out output host_* host_in input host_*
} {
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    error "PORTREF no $direction ports match $pattern"
  }
  foreach side {max min} {
    set way [expr {$direction eq "output" ? "-to" : "-from"}]
    with_output_to_variable text [list report_checks -path_delay $side $way $ports \
      -format full_clock_expanded -digits 1]
    puts $report "# $group [dict get {max setup min hold} $side]\n$text"
    lassign [reference_of $text $direction] port slack pin used credit
    lassign [arrivals $pin] early late
    set row [list $timer $tag $group [dict get {max setup min hold} $side] $slack $port $pin $used $credit $early $late]
    puts $rows [join $row \t]
    puts "PORTREF [join $row { }]"
  }
}
close $rows

foreach {port end transition} $::env(PORTREF_PATHS) {
  with_output_to_variable text [list report_checks -path_delay max -from [get_ports $port] \
    -${transition}_to $end -format full_clock_expanded -fields {cap slew input_pin} -digits 1]
  if {![regexp {slack \(} $text]} {
    error "PORTREF no path from $port to $end ($transition):\n$text"
  }
  puts $report "# $port to $end ($transition)\n$text"
}
close $report
