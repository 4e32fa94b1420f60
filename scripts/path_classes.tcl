# SLOW CORNER
suppress_message STA 1212
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LOAD_DB)
# A routed layout comes with its extracted parasitics, a placed one is timed on estimated wires with
# ideal clocks.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  # After the tree (PATHS_TREE=1) the clocks are propagated and the port delays count from their mean.
  if {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)} {
    set ::clock_tree_built 1
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# FAILING ENDPOINTS
# One row per endpoint, its worst path: stages, cell and wire delay, clock arrivals and the coordinates
# of both ends in um.
proc xy {pin} {
  if {[$pin is_top_level_port]} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock
}

# Mean of the early and late arrival of a clock's rising edge at a register's clock pin.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [format %.1f [expr {($early + $late) / 2}]]
  }
  return ""
}

# WORST PATH OF EACH CLASS
# With PINS_FILE (start and end pin of each class, from scripts/path_classes.py), the data path and slack
# of each class's worst path go to REPORT_OUT, and nothing else is timed.
if {[info exists ::env(PINS_FILE)]} {
  set pins [open $::env(PINS_FILE)]
  set report [open $::env(REPORT_OUT) w]
  while {[gets $pins line] >= 0} {
    lassign [split $line \t] from to
    set through [expr {[string first / $from] >= 0 ? [get_pins $from] : [get_ports $from]}]
    set endpoint [expr {[string first / $to] >= 0 ? [get_pins $to] : [get_ports $to]}]
    with_output_to_variable text [list report_checks -path_delay max -through $through -to $endpoint \
      -fields {fanout cap slew} -digits 1]
    set keep 1
    foreach text_line [split $text \n] {
      if {[string match "*data arrival time*" $text_line] && $keep} {
        puts $report $text_line
        set keep 0
      } elseif {[string match "*slack (*" $text_line]} {
        puts $report "$text_line\n"
        set keep 1
      } elseif {$keep && [string trim $text_line] ne ""} {
        puts $report $text_line
      }
    }
  }
  close $report
  close $pins
  exit 0
}

set rows [open $::env(PATHS_OUT) w]
puts $rows [join {group slack_ps start end launch_ps capture_ps launch_clock_ps data_ps stages cell_ps wire_ps start_x start_y end_x end_y macro_start macro_end} \t]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set launch [get_property [lindex $points 0] arrival]
  # The capture clock's latency at the endpoint register, from the required time.
  set required [get_property $path required]
  set capture_edge [get_property [get_property $path endpoint_clock] period]
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set at [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$at - $previous}]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delta}]
        incr stages
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set previous $at
  }
  set data [expr {[get_property [lindex $points end] arrival] - $launch}]
  set capture [get_property $path endpoint_clock_pin]
  set clock [get_property $path endpoint_clock]
  set capture_latency ""
  if {$capture ne "NULL" && $capture ne ""} {
    set capture_latency [clock_arrival $capture]
  }
  # The launching register's clock pin, where the start is a register or macro output.
  set launch_latency ""
  if {![$start_pin is_top_level_port]} {
    foreach candidate [get_pins -quiet -of_objects [$start_pin instance]] {
      if {[get_property $candidate direction] eq "input" && [get_name $candidate] in {CLK clk}} {
        set launch_latency [clock_arrival $candidate]
      }
    }
  }
  set macro_start [on_macro $start_pin]
  set macro_end [on_macro $end_pin]
  puts $rows [join [list [expr {$clock eq "NULL" ? "bound" : [get_name $clock]}] [format %.1f [get_property $path slack]] \
    [get_full_name $start_pin] [get_full_name $end_pin] [format %.1f $launch] $capture_latency $launch_latency \
    [format %.1f $data] $stages [format %.1f $cell] [format %.1f $wire] {*}[xy $start_pin] {*}[xy $end_pin] \
    $macro_start $macro_end] \t]
  incr count
}
close $rows
puts "PATHS $count failing endpoints"
