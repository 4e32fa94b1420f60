source flow/setup.tcl
source flow/scan.tcl

set out $::env(STAGE_DIR)
set density $::env(PLACE_DENSITY)

# Layout steps see scan_en free, so that scan_en gets a buffer tree and shift paths are repaired.
unset_case_analysis [get_ports scan_en]

# PORT REGISTERS
# Flops within PORT_DEPTH gates of a port, found from the port's net forward (inputs) or back
# (outputs). Reset synchronizers and clock gates are left out, since they serve the whole block.
proc port_registers {patterns depth} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [scan_is_clock_gate $inst]} continue
          if {[scan_is_flop $inst]} {
            if {$forward && [[$iterm getMTerm] getName] ni {D SI}} continue
            if {![string match *reset_sync* [$inst getName]]} {
              dict set found $inst 1
            }
            continue
          }
          foreach pin [$inst getITerms] {
            if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets $next
    }
  }

  # A flop that drives nothing but a held flop, such as a synchronizer's first stage, stays beside it.
  foreach inst [dict keys $found] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    set sinks [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    foreach pin [$net getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [scan_is_flop $driver] && [llength $sinks] == 1} {
        dict set found $driver 1
      }
    }
  }
  return [dict keys $found]
}

# Holds the port registers of an interface in a column of the core beside its pins, but for those
# already held elsewhere, and outside the band from band_low to band_high (um) when one is given.
proc hold_in_column {name patterns x_min x_max {held {}} {band_low {}} {band_high {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set flops [lmap inst [port_registers $patterns $::env(PORT_DEPTH)] { expr {$inst in $held ? [continue] : $inst} }]

  # The column spans the interface's pins and PORT_REACH beyond them.
  set pin_low [$core yMax]
  set pin_high [$core yMin]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set pin_low [expr {min($pin_low, [[$bterm getBBox] yMin])}]
        set pin_high [expr {max($pin_high, [[$bterm getBBox] yMax])}]
      }
    }
  }
  set reach [expr {round($::env(PORT_REACH) * $dbu)}]
  set y_min [expr {max([$core yMin], $pin_low - $reach)}]
  set y_max [expr {min([$core yMax], $pin_high + $reach)}]
  set spans [list [list $y_min $y_max]]
  if {$band_low ne ""} {
    set spans [list [list $y_min [expr {round($band_low * $dbu)}]] [list [expr {round($band_high * $dbu)}] $y_max]]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach span $spans {
    lassign $span low high
    if {$high > $low} {
      odb::dbBox_create $region [expr {round($x_min * $dbu)}] $low [expr {round($x_max * $dbu)}] $high
    }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  foreach span $spans {
    lassign $span low high
    puts [format "PLACE %s holds %d port registers in x %.1f to %.1f um, y %.1f to %.1f um" $name [llength $flops] \
      $x_min $x_max [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  }
  return [list $flops [expr {$y_min / double($dbu)}] [expr {$y_max / double($dbu)}]]
}

# Gives flops the SLVT flavor of their master, whose setup time at the slow corner and hold time at the
# fast one are both a few ps shorter.
proc use_slvt {name flops} {
  set db [ord::get_db]
  set count 0
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} continue
    set slvt [$db findMaster $faster]
    if {$slvt eq "NULL"} {
      error "PLACE no master $faster for [$inst getName]"
    }
    $inst swapMaster $slvt
    incr count
  }
  puts "PLACE $name takes SLVT flops for $count port registers"
}

# The memory port keeps 183 ps of the 833 ps clk_core period inside the block, which a register in the
# middle of the die spends on wire alone. Its registers stay in the east column and the host port's in
# the west column, beside their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
# The request side's registers (the head select copies between mem_req_ready and mem_req_addr among
# them) keep to a band beside the request pins. In the whole column they drifted 35 um from those pins
# to its end, and both legs of the head select missed setup by 36 ps together after the ECO.
set column_left [expr {$core_right - $::env(EAST_COLUMN)}]
lassign [hold_in_column memory_request {mem_req_*} $column_left $core_right] request_flops band_low band_high
lassign [hold_in_column memory_port {mem_*} $column_left $core_right $request_flops $band_low $band_high] memory_flops
# At 833 ps the memory port's window leaves no ps to spare between setup at the slow corner and hold at
# the fast one (Specification, Speed grade), and SLVT flops widen it at both ends.
use_slvt memory_port [concat $request_flops $memory_flops]
hold_in_column host_port {host_*} $core_left [expr {$core_left + $::env(WEST_COLUMN)}]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -timing_driven -density $density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
