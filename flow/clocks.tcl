# SKEW SCHEDULE
# Offsets in ps from the mean clk_core arrival of the unscheduled flops, at the slow and the fast corner.
# Buffer delay at the fast corner is about 0.6 of the slow one, so each group has its own figure there.
# Groups are found by macro master and pin; an instance pattern separates masters that serve two units.
set clock_schedule {
  meta_sram   fakeram_256x128    clk   *u_meta_cache.u_tag_ram*     -100 -60
  meta_sram   fakeram7_256x256   clk   *u_meta_cache.u_entry_ram*   -100 -60
  chunk_sram  fakeram_256x128    clk   *u_fetch.u_chunk_bank*       -100 -60
  hist_read   fakeregfile_64x64  rclk  *                            -80  -48
  hist_write  fakeregfile_64x64  wclk  *                            -80  -48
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
    if {[get_property [$pin instance] ref_name] ni $::env(MACROS)} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock $clock reaches no flop"
  }
  return $pins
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
