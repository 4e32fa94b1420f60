set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/stage_report.tcl

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Extraction, cell states and routing after an edit (flow/eco_route.tcl).
source flow/eco_route.tcl

proc chain_nets {chain iterm} {
  set names [list [[$iterm getNet] getName]]
  foreach buffer $chain {
    foreach pin [$buffer getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend names [[$pin getNet] getName]
      }
    }
  }
  return $names
}

# TIMING AS ROUTED
# The constraints are read again on the extracted wires, so that the port budgets count from the mean
# clock arrival of this layout rather than of the unloaded netlist.
extract
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
stage_report $out/before.txt before

# SKEW SCHEDULE ON EXTRACTED WIRES
# The chains were built on estimated wires, which price the tree's long wires higher than extraction
# does. A chain whose offset is more than 5 ps off its plan is tuned on estimates, to a target moved
# by the gap between estimate and extraction, and routed again.
set scheduled [scheduled_pins]
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    extract
  }
  set schedule_parasitics list
  measure_means
  set misses {}
  foreach member $scheduled {
    lassign $member group slow fast iterm
    set name [pin_name $iterm]
    lassign [offsets $name] extracted_slow extracted_fast
    puts [format "ECO round %d %-10s %-48s offset slow %6.1f fast %6.1f ps" $round $group $name \
            $extracted_slow $extracted_fast]
    if {abs($extracted_slow - $slow) > 5 || abs($extracted_fast - $fast) > 5} {
      lappend misses [list $group $slow $fast $iterm $extracted_slow $extracted_fast]
    }
  }
  if {![llength $misses]} break

  set before [cell_states]
  global_route -start_incremental
  free_schedule $scheduled
  set schedule_parasitics {estimate_parasitics -placement}
  estimate_parasitics -placement
  measure_means
  set extra {}
  foreach miss $misses {
    lassign $miss group slow fast iterm extracted_slow extracted_fast
    set name [pin_name $iterm]
    lassign [offsets $name] estimated_slow estimated_fast
    set chain [schedule_chain $iterm]
    lappend extra {*}[chain_nets $chain $iterm]
    retune_chain $iterm [expr {$slow + $estimated_slow - $extracted_slow}] \
      [expr {$fast + $estimated_fast - $extracted_fast}]
    lappend extra {*}[chain_nets [schedule_chain $iterm] $iterm]
  }
  hold_schedule $scheduled
  detailed_placement
  check_placement
  route_changes $before $extra
}

# MEMORY PORT INPUT PATHS
# The memory port's input window is as wide as the data path's delay at SS is short against its delay
# at FF. Delay cells (HB*) pad hold in less area than buffers, but their delay at SS is about 5% higher
# against FF than a buffer's, and LVT cells' about 7% higher than SLVT ones' (Liberty tables at 20 ps
# and 3 fF: HB1xp67 1.79, BUFx2 1.72 in LVT; HB1xp67 1.70, BUFx2 1.61 in SLVT). So from here on hold is
# padded with SLVT buffers alone, and every cell between a mem_* input and its register is made SLVT, a
# delay cell becoming an SLVT buffer. The repair below pads again what this takes off hold, in cells
# whose delay at SS costs the window less.
source flow/scan.tcl
proc port_input_cells {patterns depth} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match} continue
    set nets [list [$bterm getNet]]
    set gates 0
    while {[llength $nets] && $gates <= $depth} {
      set next {}
      set gate_level 0
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock] || [scan_is_flop $inst] || [scan_is_clock_gate $inst]} continue
          dict set found [$inst getName] 1
          if {![regexp {^(HB[0-9]+xp[0-9]+|BUFx[0-9]+f?)_} $master]} {
            set gate_level 1
          }
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      incr gates $gate_level
      set nets $next
    }
  }
  return [dict keys $found]
}
set_dont_use {HB*_ASAP7* BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}
extract
set before [cell_states]
global_route -start_incremental
set delay_cells 0
set slvt_cells 0
foreach name [port_input_cells {mem_*} $::env(PORT_DEPTH)] {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set master_name [$master getName]
  if {[string match HB* $master_name]} {
    replace_cell $name BUFx2_ASAP7_75t_SL
    incr delay_cells
  } elseif {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    replace_cell $name $twin
    incr slvt_cells
  }
}
puts "ECO memory port input paths: $delay_cells delay cells changed for SLVT buffers, $slvt_cells LVT cells made SLVT"

# TIMING REPAIR
# Sizing and buffers only, and the tree is left as built.
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_remap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
route_changes $before {}

# SHIFT MODE HOLD
# Shift mode times the reset ports as data, into their synchronizers too, so hold is repaired in both
# modes. The first mode read takes over the scenes slow and fast, so functional timing gets scenes of
# its own.
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set library_name [get_name $library]
  if {![string match *_FF_* $library_name]} {
    lappend slow_libraries $library_name
  }
  if {![string match *_SS_* $library_name]} {
    lappend fast_libraries $library_name
  }
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
define_scene func_slow -mode func -liberty [lsort -unique $slow_libraries]
define_scene func_fast -mode func -liberty [lsort -unique $fast_libraries]
set corners {func_slow func_fast}

extract
set before [cell_states]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
route_changes $before {}

# HOLD PADDING ON PATHS THAT MISS SETUP
# Judged on extracted wires in every hold scene of both modes (flow/hold_trim.tcl).
source flow/hold_trim.tcl
extract
set before [cell_states]
global_route -start_incremental
foreach group {memory_request memory_port} {
  trim_column_flops $group {func_fast func_slow fast slow} $::env(TRIM_FLOP_HOLD_MARGIN)
}
set trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set trimmed_nets [trim_hold_padding func_slow {func_fast func_slow fast slow} $::env(TRIM_HOLD_MARGIN) $trim_cells]
trim_slvt func_slow {func_fast func_slow fast slow} $::env(TRIM_SETUP_MARGIN) $::env(TRIM_SLVT_HOLD_MARGIN)
trim_port_hold {mem_*} func_slow {func_fast func_slow fast slow} $::env(TRIM_PORT_HOLD_MARGIN) $::env(TRIM_PORT_SETUP_FLOOR)
detailed_placement
check_placement
route_changes $before $trimmed_nets

write_db $out/eco.odb
write_def $out/eco.def

# RESULT
extract
set schedule_parasitics list
measure_means
set file [open $out/schedule.txt w]
puts $file [format "%-10s %-52s %9s %9s" group pin slow_ps fast_ps]
foreach member $scheduled {
  lassign $member group slow fast iterm
  set name [pin_name $iterm]
  puts $file [format "%-10s %-52s %9.1f %9.1f" $group $name {*}[offsets $name]]
}
close $file
stage_report $out/slack.txt eco func_slow func_fast
stage_report $out/shift.txt shift slow fast
