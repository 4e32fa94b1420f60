# SKEW SCHEDULE
# Offsets in ps from the mean clk_core arrival of the unscheduled flops, at the slow and the fast corner.
# They come from the placed slacks with ideal clocks (make schedule-derivation): the fast offset is the
# latest that keeps hold into the group, the slow one follows from the chain's delay ratio. Every group
# has setup to spare both ways, so no group is clocked earlier than its hold needs. Groups are found by
# macro master and pin. An instance pattern separates masters that serve two units.
set clock_schedule {
  meta_sram   fakeram_256x128    clk   *u_meta_cache.u_tag_ram*     0    0
  meta_sram   fakeram7_256x256   clk   *u_meta_cache.u_entry_ram*   0    0
  chunk_sram  fakeram_256x128    clk   *u_fetch.u_chunk_bank*       -35  -20
  hist_read   fakeregfile_64x64  rclk  *                            -15  -10
  hist_write  fakeregfile_64x64  wclk  *                            -60  -35
}
set schedule_clock clk_core
set schedule_tolerance 15
set schedule_limit 120

# GROUP MEMBERS
# Returns {group slow fast iterm} for each scheduled clock pin. Every macro clock pin on the scheduled
# clock must fall in exactly one group, so that no macro is left on the flop tree by mistake.
proc scheduled_pins {} {
  set block [ord::get_db_block]
  set members {}
  set claimed {}
  foreach {group master pin pattern slow fast} $::clock_schedule {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {![string match $pattern [$inst getName]]} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master has no pin $pin"
      }
      if {[dict exists $claimed $iterm]} {
        error "[$inst getName]/$pin is in [dict get $claimed $iterm] and $group"
      }
      dict set claimed $iterm $group
      lappend members [list $group $slow $fast $iterm]
      incr found
    }
    if {!$found} {
      error "schedule group $group matches no $master pin $pin"
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
      if {![dict exists $claimed $iterm]} {
        error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is in no schedule group"
      }
    }
  }
  return $members
}

# FLOP CLOCK PINS
# Register clock pins of a clock, macros left out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell ni $::env(MACROS) && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock $clock reaches no flop"
  }
  return $pins
}

# FLOP MEAN
proc flop_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [flop_clock_pins $::schedule_clock] {
    set total [expr {$total + [clock_arrival $pin $corner]}]
    incr count
  }
  expr {$total / $count}
}

proc measure_means {} {
  foreach corner $::corners {
    set ::mean($corner) [flop_mean $corner]
  }
}

# SCHEDULE CHAINS
# A scheduled pin is driven through a chain of buffers named sched_*. Offsets are taken against the
# flop mean of the last measure_means, on parasitics from the command in schedule_parasitics.
set corners {slow fast}
set schedule_parasitics {estimate_parasitics -placement}

# CHAIN CELLS
# An offset holds at both corners only if the chain shrinks from the slow to the fast corner as the flop
# tree does (0.61 of its slow latency when extracted). A strong buffer on a light or moderate load keeps
# 0.59 to 0.66 of its slow delay. BUFx2 to BUFx4 on a long wire keep under 0.5 and are left out, since
# 100 ps of such delay puts the pin 14 ps early at the fast corner.
set chain_buffer BUFx12f_ASAP7_75t_L
set chain_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
                 BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set chain_limit 16

# Cells a chain grows by. Stacked beside the macro, the first keeps 0.61 of its slow delay at the fast
# corner and the second 0.67, so their mix sets how the chain scales.
set chain_growth {BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_SL}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc offsets {name} {
  {*}$::schedule_parasitics
  lmap corner $::corners {
    expr {[clock_arrival [get_pins $name] $corner] - $::mean($corner)}
  }
}

# Largest miss of the targets over both corners.
proc offset_miss {achieved slow fast} {
  lassign $achieved achieved_slow achieved_fast
  expr {max(abs($achieved_slow - $slow), abs($achieved_fast - $fast))}
}

proc schedule_miss {name slow fast} {
  offset_miss [offsets $name] $slow $fast
}

# The cell that drives a net, or nothing where a port drives it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The chain's buffers from the tap to the pin.
proc schedule_chain {iterm} {
  set chain {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [string match sched_* [$driver getName]]} {
    set chain [linsert $chain 0 $driver]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $chain
}

# The first and the last buffer of a chain take the size that lands closest to the targets. Each growth
# buffer between them then changes to the other growth cell where that helps, which moves the fast
# corner against the slow one.
proc trim_chain {chain name slow fast} {
  set best_miss [schedule_miss $name $slow $fast]
  foreach buffer [lsort -unique [list [lindex $chain 0] [lindex $chain end]]] {
    set best_cell [[$buffer getMaster] getName]
    foreach cell $::chain_cells {
      if {$cell eq [[$buffer getMaster] getName]} continue
      replace_cell [$buffer getName] $cell
      set miss [schedule_miss $name $slow $fast]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_cell $cell
      }
    }
    replace_cell [$buffer getName] $best_cell
  }
  foreach buffer [lrange $chain 1 end-1] {
    set cell [[$buffer getMaster] getName]
    if {$cell ni $::chain_growth} continue
    set other [lsearch -inline -not -exact $::chain_growth $cell]
    replace_cell [$buffer getName] $other
    set miss [schedule_miss $name $slow $fast]
    if {$miss < $best_miss} {
      set best_miss $miss
    } else {
      replace_cell [$buffer getName] $cell
    }
  }
  return $best_miss
}

# Adds a buffer between the chain and the pin, at the place given or beside the last buffer, and
# returns it.
proc add_chain_buffer {iterm {cell ""} {place ""}} {
  if {$cell eq ""} {
    set cell $::chain_buffer
  }
  if {$place eq ""} {
    set place [inst_place [lindex [schedule_chain $iterm] end]]
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $iterm]] -location $place \
    -buffer_name sched_retune -net_name sched_retune
  return [net_driver [$iterm getNet]]
}

proc inst_place {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# While both corners lie on the same side of their plans, the chain gains buffers beside the macro or
# loses its last one. The delay of one buffer of each growth cell is measured in place, and the counts
# of each that come nearest both plans are added at once. The sizes are trimmed then.
proc retune_chain {iterm slow fast} {
  set name [pin_name $iterm]
  set achieved [offsets $name]
  set miss [offset_miss $achieved $slow $fast]
  for {set step 0} {$step < $::chain_limit} {incr step} {
    lassign $achieved achieved_slow achieved_fast
    set chain [schedule_chain $iterm]
    set last [lindex $chain end]
    set room [expr {$::chain_limit - [llength $chain]}]
    if {$achieved_slow < $slow && $achieved_fast < $fast && $room > 0} {
      set added [add_chain_buffer $iterm]
      set steps {}
      foreach cell $::chain_growth {
        replace_cell [$added getName] $cell
        lassign [offsets $name] cell_slow cell_fast
        lappend steps [list [expr {$cell_slow - $achieved_slow}] [expr {$cell_fast - $achieved_fast}]]
      }
      lassign $steps first_step second_step
      set best {0 0}
      set best_miss $miss
      for {set first 0} {$first <= $room} {incr first} {
        for {set second 0} {$first + $second <= $room} {incr second} {
          set landing {}
          foreach corner {0 1} {
            lappend landing [expr {[lindex $achieved $corner] + $first * [lindex $first_step $corner] \
                                     + $second * [lindex $second_step $corner]}]
          }
          if {[offset_miss $landing $slow $fast] < $best_miss} {
            set best_miss [offset_miss $landing $slow $fast]
            set best [list $first $second]
          }
        }
      }
      lassign $best first second
      if {$first + $second == 0} {
        remove_buffers [list [$added getName]]
        break
      }
      set cells [concat [lrepeat $first [lindex $::chain_growth 0]] [lrepeat $second [lindex $::chain_growth 1]]]
      replace_cell [$added getName] [lindex $cells 0]
      foreach cell [lrange $cells 1 end] {
        add_chain_buffer $iterm $cell
      }
      set trial [offsets $name]
      if {[offset_miss $trial $slow $fast] >= $miss} {
        foreach buffer [lrange [schedule_chain $iterm] end-[expr {[llength $cells] - 1}] end] {
          remove_buffers [list [$buffer getName]]
        }
        break
      }
    } elseif {$achieved_slow > $slow && $achieved_fast > $fast && [llength $chain] > 1} {
      set cell [[$last getMaster] getName]
      set place [inst_place $last]
      remove_buffers [list [$last getName]]
      set trial [offsets $name]
      if {[offset_miss $trial $slow $fast] >= $miss} {
        add_chain_buffer $iterm $cell $place
        break
      }
    } else {
      break
    }
    set achieved $trial
    set miss [offset_miss $achieved $slow $fast]
  }
  trim_chain [schedule_chain $iterm] $name $slow $fast
}

# Repairs leave the chains alone.
proc hold_schedule {members} {
  foreach member $members {
    foreach buffer [schedule_chain [lindex $member 3]] {
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
}

proc free_schedule {members} {
  foreach member $members {
    foreach buffer [schedule_chain [lindex $member 3]] {
      unset_dont_touch [get_cells [$buffer getName]]
    }
  }
}

# CLOCK ARRIVAL
# Rising-edge arrival of a clock at a pin in one corner, midway between early and late, in ps.
proc clock_arrival {pin corner {clock ""}} {
  if {$clock eq ""} {
    set clock $::schedule_clock
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}
