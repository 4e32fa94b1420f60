set db_file $::env(CHECK_DB)
set out_file $::env(CHECK_OUT)

# LIMITS
# Utilization and aspect ratio are targets, met when the figure rounds to the value as written.
set slvt_limit 28.0
set hold_limit 8.0
set utilization_target 53.0
set utilization_tolerance 0.5
set aspect_target 1.3
set aspect_tolerance 0.05

# DESIGN
if {![file isfile $db_file]} {
  puts "CELLS FAIL no database at $db_file"
  exit 1
}
if {[file extension $db_file] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CELLS FAIL no block in $db_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# CELL CLASSES
# Standard cells are every instance that is neither a macro nor physical only (taps, fillers, decaps,
# end caps, antenna cells). Hold buffers keep the names that hold repair gives them (hold1, hold2, ...).
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach counter {cells slvt holds taps fillers macros} {
  set count($counter) 0
  set area($counter) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set class macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set class taps
  } elseif {$type in $physical_types} {
    set class fillers
  } else {
    set class cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + $cell_area}]
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count(holds)
      set area(holds) [expr {$area(holds) + $cell_area}]
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}
if {$count(cells) == 0} {
  puts "CELLS FAIL no standard cells in $db_file"
  exit 1
}

# FIGURES
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  puts "CELLS FAIL no core area in $db_file"
  exit 1
}
set slvt_share [expr {100.0 * $count(slvt) / $count(cells)}]
set hold_share [expr {100.0 * $area(holds) / $area(cells)}]
set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]

set lines {}
lappend lines [format "database %s" $db_file]
lappend lines [format "core %.3f x %.3f um" $core_width $core_height]
lappend lines [format "standard cells %d (%.1f um2), SLVT %d, hold buffers %d (%.1f um2)" \
  $count(cells) $area(cells) $count(slvt) $count(holds) $area(holds)]
lappend lines [format "not counted as cells: taps %d (%.1f um2), fillers and decaps %d, macros %d (%.1f um2)" \
  $count(taps) $area(taps) $count(fillers) $count(macros) $area(macros)]
lappend lines [format "%-20s %10s %14s  %s" figure value limit result]

set failed 0
proc verdict {pass} {
  if {$pass} {
    return PASS
  }
  incr ::failed
  return FAIL
}
lappend lines [format "%-20s %9.2f%% %14s  %s" slvt_cell_share $slvt_share "at most 28%" \
  [verdict [expr {$slvt_share <= $slvt_limit}]]]
lappend lines [format "%-20s %9.2f%% %14s  %s" hold_area_share $hold_share "under 8%" \
  [verdict [expr {$hold_share < $hold_limit}]]]
lappend lines [format "%-20s %9.2f%% %14s  %s" utilization $utilization "53%" \
  [verdict [expr {abs($utilization - $utilization_target) < $utilization_tolerance}]]]
lappend lines [format "%-20s %10.3f %14s  %s" aspect_ratio $aspect "1.3:1" \
  [verdict [expr {abs($aspect - $aspect_target) < $aspect_tolerance}]]]
lappend lines "CELLS [expr {$failed ? "FAIL $failed of 4" : "PASS"}]"

set file [open $out_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
