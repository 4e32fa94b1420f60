source flow/setup.tcl
source flow/clocks.tcl
source flow/stage_report.tcl

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Layout steps see scan_en free, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# No limit asks for crosstalk cures, and their buffers crowd the routing.
set_signoff_parts -noise_cures 0

# CLOCK WIRES
# Clock nets route on M5, whose resistance is far below the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the macros with the flops. They are taken off the clock net here and
# hung on earlier points of the finished tree below.
set scheduled [scheduled_pins]
foreach member $scheduled {
  [lindex $member 3] disconnect
}

# FLOP TREES
# The tree is built of SLVT buffers. Sign-off derates both clock paths of a port by 5% with no credit
# for the buffers that they share, so each ps of insertion costs the memory port's window a tenth of a
# ps at either corner; SLVT buffers are about 15% faster than LVT ones, and a tree of 800 of them leaks
# well under a tenth of a mW at the typical corner.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival of the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SCHEDULE TRUNK
# Chains that start at the root share one buffer beside the clock port. A strong first buffer of each
# chain on the root net would load the port's small driver and delay every flop.
set root_net [$block findNet $schedule_clock]
set first_pin [lindex $scheduled 0 3]
$first_pin connect $root_net
set port_box [[$block findBTerm $schedule_clock] getBBox]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins [pin_name $first_pin]] \
  -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu)}]] \
  -buffer_name clkbuf_schedule -net_name ${schedule_clock}_schedule
set trunk [net_driver [$first_pin getNet]]
$first_pin disconnect
estimate_parasitics -placement

# TREE POINTS
# Every net of the finished tree, with the output pin that drives it.
proc tree_points {} {
  set block [ord::get_db_block]
  set root [$block findNet $::schedule_clock]
  set port_box [[$block findBTerm $::schedule_clock] getBBox]
  set points [list [list $root $::schedule_clock [list [$port_box xMin] [$port_box yMin]]]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend points [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" [$inst getLocation]]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $points
}

# Takes a chain out again, with its nets, and leaves the macro pin unconnected.
proc drop_chain {chain iterm} {
  set nets {}
  foreach buffer $chain {
    foreach pin [$buffer getITerms] {
      if {[$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
      $pin disconnect
    }
    odb::dbInst_destroy $buffer
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  $iterm disconnect
  foreach net [lsort -unique $nets] {
    if {[string match sched_* [$net getName]] && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# SCHEDULED GROUPS
# Each macro clock pin is fed from an earlier tree point through a chain of repeaters that ends beside
# the macro. The chain then grows beside the macro by the mix of two cells that fits both corners, and
# its sizes trim the offset.
measure_means
puts [format "CTS flop mean arrival slow %.1f fast %.1f ps" $mean(slow) $mean(fast)]

set points [tree_points]
set point_arrival {}
foreach point $points {
  set driver [lindex $point 1]
  if {$driver eq $schedule_clock} {
    set pin [get_ports $driver]
  } else {
    set pin [get_pins $driver]
  }
  lappend point_arrival [lmap corner $corners {clock_arrival $pin $corner}]
}
set tree_ratio [expr {$mean(fast) / $mean(slow)}]

set chain_step 35.0
set repeater_distance 60.0
set tap_choices 3
set index 0
foreach member $scheduled {
  lassign $member group slow fast iterm
  set name [pin_name $iterm]
  set target_slow [expr {$mean(slow) + $slow}]
  set target_fast [expr {$mean(fast) + $fast}]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

  # The chain stands just outside the macro's halo, on the pin side.
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set chain_x [expr {[$macro_box xMax] / double($dbu) + $::env(MACRO_HALO) + 1.0}]
  } else {
    set chain_x [expr {[$macro_box xMin] / double($dbu) - $::env(MACRO_HALO) - 1.0}]
  }
  set chain_place [list $chain_x [expr {$pin_y / $dbu}]]

  # Candidate taps are the tree points from which a chain of repeaters, one each 60 um and one at the
  # macro, can land early enough at the slow corner. Such a chain shrinks at the fast corner about as
  # the tree does, so the taps are ranked by how far it would land from the fast plan once it is on the
  # slow one. The port's net is taken only where no other point is early enough.
  set ranked {}
  set earliest {}
  foreach root_tap {0 1} {
    foreach point $points arrival $point_arrival {
      if {([lindex $point 0] eq $root_net) != $root_tap} continue
      lassign $arrival arrival_slow arrival_fast
      lassign [lindex $point 2] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set length [expr {max(1, int(ceil($distance / $repeater_distance)))}]
      lappend earliest [list [expr {$arrival_slow + $length * $chain_step}] $point $length]
      if {[lindex $earliest end 0] > $target_slow + 10} continue
      set landing [expr {$arrival_fast + ($target_slow - $arrival_slow) * $tree_ratio}]
      lappend ranked [list [expr {abs($landing - $target_fast)}] $point $length]
    }
    if {[llength $ranked]} break
  }

  # Where no point is early enough, the chain starts from the earliest ones, so that the layout is
  # finished and the clock check reports the miss.
  if {![llength $ranked]} {
    puts "CTS no tree point is early enough for $name, the earliest are taken"
    set ranked [lsort -real -index 0 $earliest]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_choices - 1}]]

  # On each tap the repeaters are placed and the chain is tuned. The tap that misses the plan least at
  # either corner is kept.
  set best_miss 1e9
  set best_choice ""
  set chain {}
  foreach choice [concat $ranked [list {}]] {
    if {![llength $choice]} {
      set choice $best_choice
    }
    lassign $choice expected point length
    drop_chain $chain $iterm
    set chain {}
    $iterm connect [lindex $point 0]
    lassign [lindex $point 2] tap_x tap_y
    set tap_x [expr {$tap_x / double($dbu)}]
    set tap_y [expr {$tap_y / double($dbu)}]
    for {set step 1} {$step <= $length} {incr step} {
      set share [expr {$length == 1 ? 1.0 : ($step - 1) / double($length - 1)}]
      set place [list [expr {$tap_x + ([lindex $chain_place 0] - $tap_x) * $share}] \
                      [expr {$tap_y + ([lindex $chain_place 1] - $tap_y) * $share}]]
      insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $name] -location $place \
        -buffer_name sched_${group}_${index}_$step -net_name sched_${group}_${index}_$step
    }
    set miss [retune_chain $iterm $slow $fast]
    set chain [schedule_chain $iterm]
    lassign [offsets $name] achieved_slow achieved_fast
    puts [format "CTS try %-48s tap %-28s chain %d, offset slow %6.1f fast %6.1f ps" $name [lindex $point 1] \
            [llength $chain] $achieved_slow $achieved_fast]
    if {$choice eq $best_choice} break
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_choice $choice
    }
  }
  puts [format "CTS %-10s %-48s tap %-28s chain %d offset slow %6.1f fast %6.1f ps" $group $name \
          [lindex $point 1] [llength $chain] $achieved_slow $achieved_fast]
  incr index
}

# An unused trunk is taken out again.
set trunk_net [[$trunk findITerm Y] getNet]
if {[llength [$trunk_net getITerms]] == 1} {
  foreach pin [$trunk getITerms] {
    $pin disconnect
  }
  odb::dbInst_destroy $trunk
  odb::dbNet_destroy $trunk_net
}
hold_schedule $scheduled

# REPAIR AFTER THE TREE
# Setup is repaired at the slow corner, hold at both. The margin covers the step from estimated to
# extracted wires.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Repair and legalizing move the flop mean and the chains a little, so the chains are tuned again.
free_schedule $scheduled
for {set round 0} {$round < 2} {incr round} {
  measure_means
  foreach member $scheduled {
    lassign $member group slow fast iterm
    retune_chain $iterm $slow $fast
  }
  detailed_placement
}
hold_schedule $scheduled
check_placement
estimate_parasitics -placement

# SCHEDULE AS BUILT
measure_means
set file [open $out/schedule.txt w]
puts $file [format "%-10s %-52s %9s %9s" group pin slow_ps fast_ps]
foreach member $scheduled {
  lassign $member group slow fast iterm
  set name [pin_name $iterm]
  puts $file [format "%-10s %-52s %9.1f %9.1f" $group $name \
    [expr {[clock_arrival [get_pins $name] slow] - $mean(slow)}] [expr {[clock_arrival [get_pins $name] fast] - $mean(fast)}]]
}
close $file

stage_report $out/slack.txt cts

write_db $out/cts.odb
write_def $out/cts.def
write_sdc $out/cts.sdc
