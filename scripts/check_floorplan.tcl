read_db $::env(LOAD_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.01}] \
  [format "core %.2f x %.2f um, %.3f:1 against %s:1" $core_width $core_height $aspect $::env(CORE_ASPECT)]

set outline [open $::env(OUTLINE_FILE)]
set planned [dict create {*}[read $outline]]
close $outline
set core_area [expr {$core_width * $core_height}]
set planned_use [expr {100.0 * ([dict get $planned expected_cell_area] + [dict get $planned macro_area]) / $core_area}]
verdict utilization [expr {abs($planned_use - $::env(CORE_UTILIZATION)) <= 0.5}] \
  [format "%.2f%% of the core for the expected final cells and macros, against %s%%" $planned_use $::env(CORE_UTILIZATION)]

# The placed cells have their scan flops, taps and placement repair, but not yet the clock tree and
# hold buffers, so they lie between the synthesized share and the planned final one.
set synthesized_use [expr {100.0 * ([dict get $planned synthesized_cell_area] + [dict get $planned macro_area]) / $core_area}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_use [expr {100.0 * $cell_area / $core_area}]
verdict placed_utilization [expr {$placed_use >= $synthesized_use && $placed_use <= $::env(CORE_UTILIZATION) + 0.5}] \
  [format "%.2f%% with scan flops, taps and repair, between %.2f%% synthesized and %s%% final" \
     $placed_use $synthesized_use $::env(CORE_UTILIZATION)]

# MACROS
# Each role: master, name pattern, orientation, edge of the core that it stands on.
set roles {
  tag     fakeram_256x128   *u_meta_cache*tag*    MY north
  entry   fakeram7_256x256  *u_meta_cache*entry*  R0 north
  bank0   fakeram_256x128   *u_fetch*bank0*       MY north
  bank1   fakeram_256x128   *u_fetch*bank1*       R0 north
  even    fakeregfile_64x64 *g_engine*hist_even*  MY south
  odd     fakeregfile_64x64 *g_engine*hist_odd*   R0 south
}
set matched 0
foreach {role master pattern orient edge} $roles {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    incr matched
    set box [$inst getBBox]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "macro $role [$inst getName]" [expr {[$inst getOrient] eq $orient && $flush && $fixed}] \
      "[$inst getOrient] ([$inst getPlacementStatus]), flush with the $edge edge: [expr {$flush ? "yes" : "no"}], planned $orient"
  }
}
verdict macro_count [expr {$matched == [llength $macros] && $matched == $::env(PLANNED_MACROS)}] \
  "$matched of [llength $macros] macros have a planned role, $::env(PLANNED_MACROS) planned"

# HALOS AND CHANNELS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intrusions
    }
  }
}
verdict halos [expr {$intrusions == 0}] "$intrusions rows within $::env(MACRO_HALO) um of a macro"

set narrow {}
foreach a $macros {
  foreach b $macros {
    set left [$a getBBox]
    set right [$b getBBox]
    if {[$left xMax] > [$right xMin] || [$left yMax] <= [$right yMin] || [$left yMin] >= [$right yMax]} continue
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    if {$gap > 0 && $gap < $::env(MIN_MACRO_CHANNEL)} {
      lappend narrow [format "%s to %s %.1f um" [$a getName] [$b getName] $gap]
    }
  }
}
verdict channels [expr {![llength $narrow]}] "channels under $::env(MIN_MACRO_CHANNEL) um: [expr {[llength $narrow] ? [join $narrow {, }] : {none}}]"

# PIN SIDES
set die [$block getDieArea]
set sides {
  west  {host_* clk_cxl rst_cxl_n}
  east  {mem_*}
  north {apb_* pclk presetn}
  south {clk_core rst_core_n scan_*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box ""
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
  }
  if {$want eq "" || $box eq ""} {
    lappend misplaced "$name (no side or not placed)"
    continue
  }
  set have [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$have ne $want} {
    lappend misplaced "$name on $have"
  }
  incr counted
}
verdict pin_sides [expr {![llength $misplaced] && $counted > 0}] \
  "$counted pins; misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : {none}}]"

set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set middle [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0}]
set off [um [expr {abs($middle - ([$die xMin] + [$die xMax]) / 2.0)}]]
verdict clock_entry [expr {$off <= 5}] [format "clk_core enters %.1f um from the middle of the south edge" $off]

# SCAN CHAINS
# Steps back from a pin through buffers, inverters and clock gates to the port or register output
# that drives it.
proc source_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential] && [$cell findITerm CLK] ne "NULL"
          && ![string match ICG* [[$cell getMaster] getName]]} {
        return $driver
      }
      set inputs {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      set next [$cell findITerm CLK]
      if {$next eq "NULL"} {
        if {[llength $inputs] != 1} {
          return $driver
        }
        set next [lindex $inputs 0]
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net [$next getNet]
  }
  return NULL
}

proc clock_port {inst} {
  set driver [source_of [$inst findITerm CLK]]
  expr {$driver ne "NULL" && [$driver getTypeName] eq "dbBTerm" ? [$driver getName] : ""}
}

# A register whose data comes straight from a register of another clock is a synchronizer's first stage.
proc first_stage {inst} {
  set driver [source_of [$inst findITerm D]]
  expr {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [[$driver getInst] findITerm CLK] ne "NULL"
        && [clock_port [$driver getInst]] ne [clock_port $inst]}
}

# A register that loads a reset pin, or the register after it, belongs to a reset synchronizer.
proc reset_stage {inst} {
  set driver [source_of [$inst findITerm D]]
  if {$driver eq "NULL"} {
    return 0
  }
  if {[$driver getTypeName] eq "dbBTerm"} {
    return [expr {[$driver getName] in $::env(RESET_PORTS)}]
  }
  set before [$driver getInst]
  if {[$before findITerm D] eq "NULL"} {
    return 0
  }
  set driver [source_of [$before findITerm D]]
  expr {$driver ne "NULL" && [$driver getTypeName] eq "dbBTerm" && [$driver getName] in $::env(RESET_PORTS)}
}

# The loads of a net, also behind buffers and inverters that repair has put in.
proc loads_of {net} {
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        set outputs {}
        set inputs 0
        foreach other [$cell getITerms] {
          if {[$other isOutputSignal]} {
            lappend outputs $other
          } elseif {[$other isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && ![[$cell getMaster] isSequential]} {
          if {[[lindex $outputs 0] getNet] ne "NULL"} {
            lappend next [[lindex $outputs 0] getNet]
          }
        } else {
          lappend found $pin
        }
      }
    }
    set front $next
  }
  return $found
}

set planned_chains [string map {: " "} $::env(SCAN_CHAINS)]
set total_planned [tcl::mathop::+ {*}[dict values $planned_chains]]
set in_chain {}
set lengths {}
set chain_faults {}
set stitched 0
for {set k 0} {$k < $total_planned} {incr k} {
  set head [$block findBTerm "scan_in\[$k\]"]
  set tail [$block findBTerm "scan_out\[$k\]"]
  if {$head eq "NULL" || $tail eq "NULL" || [$head getNet] eq "NULL"} {
    lappend chain_faults "chain $k has no ports"
    continue
  }
  set net [$head getNet]
  set clocks {}
  set count 0
  set last NULL
  while {1} {
    set next NULL
    set reaches 0
    foreach load [loads_of $net] {
      if {$load eq $tail} {
        set reaches 1
      } elseif {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SI"} {
        if {$next ne "NULL"} {
          lappend chain_faults "chain $k forks at [[$load getInst] getName]"
        }
        set next [$load getInst]
      }
    }
    if {$next eq "NULL" || [dict exists $in_chain $next]} break
    dict set in_chain $next $k
    dict set clocks [clock_port $next] 1
    incr count
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$reaches} {
    lappend chain_faults "chain $k does not reach scan_out\[$k\]"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $k spans clocks [dict keys $clocks]"
  }
  if {$last ne "NULL" && [first_stage $last]} {
    lappend chain_faults "chain $k ends on [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $count
  incr stitched
}
set outside 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $in_chain $inst]} {
    incr outside
  }
  if {[string match DFF* $master] && ![reset_stage $inst]} {
    incr unscanned
  }
}
verdict scan_chains [expr {$stitched == $total_planned && ![llength $chain_faults] && !$outside}] \
  "$stitched of $total_planned chains walked, $outside scan flops outside them; faults: [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {, }] : {none}}]"
verdict scan_flops [expr {!$unscanned}] "$unscanned plain flops outside the reset synchronizers"
foreach {clock count} $planned_chains {
  set found [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
  set spread [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] : -1}]
  verdict "scan_balance $clock" [expr {[llength $found] == $count && $spread >= 0 && $spread <= 1}] \
    "[llength $found] chains of $count planned, lengths [lsort -unique -integer $found]"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set low [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set high [$tech findLayer $::env(MAX_ROUTING_LAYER)]
verdict layer_settings [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M7"
set off_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
      if {($signal && ($level < [$low getRoutingLevel] || $level > [$high getRoutingLevel]))
          || (!$signal && [[$box getTechLayer] getName] ne "M9")} {
        lappend off_layers "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr {![llength $off_layers]}] \
  "signal pins within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on M9; off: [expr {[llength $off_layers] ? [join [lrange $off_layers 0 5] {, }] : {none}}]"
if {$failures} {
  puts "FAIL floorplan check: $failures failed"
  exit 1
}
puts "PASS floorplan check"
