set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl

set out_file $::env(CHECK_OUT)
set block [ord::get_db_block]

# LIMITS
# Port registers keep the tighter of the plan's 50 ps and the sign-off bar (5% of the period or 30 ps).
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

set failures 0
set lines {}
proc report {text} {
  lappend ::lines $text
  puts $text
}
proc judge {pass text} {
  if {$pass} {
    report "PASS $text"
  } else {
    report "FAIL $text"
    incr ::failures
  }
}

# PARASITICS
# A routed database is extracted, a globally routed one estimated from its routes, a placed one from
# the placement.
set_propagated_clock [all_clocks]
set clock_net [$block findNet $schedule_clock]
if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  report "parasitics extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  report "parasitics estimated from global routes"
} else {
  estimate_parasitics -placement
  report "parasitics estimated from placement"
}

# GATED BRANCHES
# Every flop is traced from its clock pin back to a clock port through buffers, inverters and clock
# gates in the netlist. The timer must find exactly those flops on each clock, gated ones included.
proc clock_source {iterm} {
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set through NULL
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set cell [$pin getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        incr gates
        set through [$cell findITerm CLK]
      } elseif {![[$cell getMaster] isSequential]} {
        set inputs [lmap input [$cell getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] == 1} {
          set through [lindex $inputs 0]
        }
      }
    }
    if {$through eq "NULL"} {
      return [list "" $gates]
    }
    set net [$through getNet]
  }
  return [list "" $gates]
}

foreach clock {clk_core clk_cxl pclk} {
  set traced($clock) {}
  set behind($clock) 0
  set gate_cells($clock) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    set source [lindex [clock_source $clock_pin] 0]
    if {[info exists traced($source)]} {
      lappend gate_cells($source) [$inst getName]
    }
    continue
  }
  if {![$master isSequential]} continue
  lassign [clock_source $clock_pin] source gates
  if {![info exists traced($source)]} {
    report "FAIL [$inst getName] has a clock pin that traces to no clock port"
    incr failures
    continue
  }
  lappend traced($source) [$inst getName]
  if {$gates} {
    incr behind($source)
  }
}
foreach clock {clk_core clk_cxl pclk} {
  set timed [lsort [lmap pin [flop_clock_pins $clock] { string map {\\ ""} [get_full_name [$pin instance]] }]]
  set netlist [lsort [lmap name $traced($clock) { string map {\\ ""} $name }]]
  judge [expr {$timed eq $netlist}] [format "%s flops %d traced in the netlist, %d behind %d gates, %d found by the timer" \
                                       $clock [llength $netlist] $behind($clock) [llength $gate_cells($clock)] [llength $timed]]
}

# A CHECK OF THE CHECK
# With CHECK_CLOCKS_DELAY set to a gate's instance name, a chain of buffers after that gate makes its
# branch late, and the skew judgement below must then fail.
if {[info exists ::env(CHECK_CLOCKS_DELAY)] && $::env(CHECK_CLOCKS_DELAY) ne ""} {
  set gate [$block findInst $::env(CHECK_CLOCKS_DELAY)]
  if {$gate eq "NULL"} {
    error "no gate $::env(CHECK_CLOCKS_DELAY)"
  }
  set loads [lmap pin [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$pin isInputSignal] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [continue]}
  }]
  lassign [$gate getLocation] x y
  set dbu [$block getDefUnits]
  for {set step 0} {$step < 12} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name check_delay_$step -net_name check_delay_$step
  }
  estimate_parasitics -placement
  report "branch of $::env(CHECK_CLOCKS_DELAY) delayed by 12 buffers"
}

# PORT REGISTERS
# Registers that a port reaches or that reach a port, clock ports aside.
set clock_ports [get_ports {clk_core clk_cxl pclk}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [$pin instance]]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [$pin instance]]
  }
}
set port_cells [lsort -unique $port_cells]
report "port registers [llength $port_cells]"

# SCHEDULE MEMBERS
set members [scheduled_pins]

foreach corner $corners {
  # FLOP TREE
  foreach clock {clk_core clk_cxl pclk} {
    set arrivals {}
    foreach pin [flop_clock_pins $clock] {
      dict set arrivals [get_full_name [$pin instance]] [clock_arrival $pin $corner $clock]
    }
    set values [dict values $arrivals]
    set mean_of($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    report [format "%s %s flops %d arrival mean %.1f min %.1f max %.1f ps" $corner $clock [llength $values] \
              $mean_of($clock) $earliest $latest]
    if {$clock eq $schedule_clock} {
      if {$corner eq "slow"} {
        judge [expr {$latest <= $insertion_limit}] [format "%s %s insertion delay %.1f ps (limit %.0f)" \
                                                      $corner $clock $latest $insertion_limit]
      }
      judge [expr {$latest - $earliest <= $skew_limit}] [format "%s %s skew %.1f ps (limit %.0f)" \
                                                           $corner $clock [expr {$latest - $earliest}] $skew_limit]
    }

    # PORT REGISTERS
    set worst 0.0
    set worst_cell ""
    set count 0
    foreach cell $port_cells {
      if {![dict exists $arrivals $cell]} continue
      incr count
      set gap [expr {abs([dict get $arrivals $cell] - $mean_of($clock))}]
      if {$gap >= $worst} {
        set worst $gap
        set worst_cell $cell
      }
    }
    if {$count} {
      judge [expr {$worst <= $port_limit}] [format "%s %s port registers %d, farthest %.1f ps from the mean (limit %.0f) at %s" \
                                              $corner $clock $count $worst $port_limit $worst_cell]
    }
  }

  # SCHEDULED GROUPS
  set index [lsearch $corners $corner]
  foreach member $members {
    lassign $member group slow fast iterm
    set plan [lindex [list $slow $fast] $index]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set offset [expr {[clock_arrival [get_pins $name] $corner] - $mean_of($schedule_clock)}]
    judge [expr {abs($offset - $plan) <= $schedule_tolerance && abs($offset) <= $schedule_limit}] \
      [format "%s %-10s %-50s offset %7.1f ps, plan %4.0f" $corner $group $name $offset $plan]
  }
}

set file [open $out_file w]
puts $file [join $lines \n]
if {$failures} {
  puts $file "CLOCKS FAIL $failures misses"
} else {
  puts $file "CLOCKS PASS"
}
close $file
if {$failures} {
  puts "CLOCKS FAIL $failures misses"
  exit 1
}
puts "CLOCKS PASS"
