source flow/setup.tcl
source flow/scan.tcl

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo $::env(MACRO_HALO)

# OUTLINE
# The core holds the final cells and the macros at the planned utilization, as a rectangle wider than
# tall. The final cell area is the synthesized one grown by the factor that the last run measured.
# Sizes snap to whole sites and rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
# CELLS BY UNIT
# Synthesis names only registers and macros by their unit, so a gate joins the unit of the first named
# cell that it drives.
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[regexp {^((u_|g_engine)[^.]*)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst [string map {\\ {}} $unit]
  } else {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 64 && [llength $unnamed]} {incr pass} {
  set left {}
  foreach inst $unnamed {
    set found ""
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach sink [[$pin getNet] getITerms] {
        if {[dict exists $unit_of [$sink getInst]]} {
          set found [dict get $unit_of [$sink getInst]]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      lappend left $inst
    } else {
      dict set unit_of $inst $found
    }
  }
  if {[llength $left] == [llength $unnamed]} break
  set unnamed $left
}
foreach inst $unnamed {
  dict set unit_of $inst top
}
set unit_cells {}
set unit_area {}
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict incr unit_cells $unit
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}
set file [open $out/units.txt w]
puts $file [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $file [format "%-16s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $file [format "%-16s %8d %10.1f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
close $file

set expected_cell_area [expr {$cell_area * $::env(CELL_GROWTH)}]
set core_area [expr {($expected_cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
# The north macros snap their pins onto the M4 tracks, so the core height steps by whole row pairs that
# also fall on that grid (2.16 um) to keep them flush with the top edge. The width then holds the area,
# unless that takes the aspect more than ASPECT_SLACK from its target. A height step moves the aspect by
# about 1.3%, so there the width keeps the aspect and the utilization moves instead.
set height_step [expr {2 * [$site getHeight]}]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
while {$height_step % $track_pitch} {
  incr height_step [expr {2 * [$site getHeight]}]
}
set height_step [expr {double($height_step) / $dbu}]
set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $height_step) * $height_step}]
set core_width [expr {$core_area / $core_height}]
set narrowest [expr {$core_height * ($::env(CORE_ASPECT) - $::env(ASPECT_SLACK))}]
set widest [expr {$core_height * ($::env(CORE_ASPECT) + $::env(ASPECT_SLACK))}]
set core_width [expr {min(max($core_width, $narrowest), $widest)}]

# Rounding to the site grid must not take the aspect past the slack.
set core_width [expr {round($core_width / $site_width) * $site_width}]
if {$core_width > $widest} {
  set core_width [expr {$core_width - $site_width}]
} elseif {$core_width < $narrowest} {
  set core_width [expr {$core_width + $site_width}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "FLOORPLAN cells %.1f um2, expected %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $expected_cell_area $macro_area $core_width $core_height]
set file [open $out/outline.txt w]
puts $file "synthesized_cell_area $cell_area"
puts $file "expected_cell_area $expected_cell_area"
puts $file "macro_area $macro_area"
close $file

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# MACROS BY ROLE
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}
}

set tag_ram [find_macro fakeram_256x128 *u_meta_cache*tag*]
set entry_ram [find_macro fakeram7_256x256 *u_meta_cache*entry*]
set chunk_bank0 [find_macro fakeram_256x128 *u_fetch*bank0*]
set chunk_bank1 [find_macro fakeram_256x128 *u_fetch*bank1*]
set history_even [find_macro fakeregfile_64x64 *g_engine*hist_even*]
set history_odd [find_macro fakeregfile_64x64 *g_engine*hist_odd*]

# NORTH ROW
# Tag and entry macros face each other across the lookup channel, the two chunk banks across theirs,
# and the gap between the pairs holds the miss registers. All pins are on the left edge, so MY faces east.
set band_left [expr {$core_left + $::env(WEST_COLUMN) + $halo}]
set band_right [expr {$core_right - $::env(EAST_COLUMN) - $halo}]
set north_width [expr {[macro_width $tag_ram] + $::env(LOOKUP_CHANNEL) + [macro_width $entry_ram] \
                       + [macro_width $chunk_bank0] + $::env(CHUNK_CHANNEL) + [macro_width $chunk_bank1]}]
set mshr_gap [expr {$band_right - $band_left - $north_width}]
if {$mshr_gap < $::env(MIN_MACRO_CHANNEL)} {
  error [format "north macro row does not fit: %.1f um left for the miss registers" $mshr_gap]
}
set x $band_left
foreach {inst orient gap} [list $tag_ram MY $::env(LOOKUP_CHANNEL) $entry_ram R0 $mshr_gap \
                                $chunk_bank0 MY $::env(CHUNK_CHANNEL) $chunk_bank1 R0 0] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [expr {$core_top - $height}]]
  set x [expr {$x + [macro_width $inst] + $gap}]
}
puts [format "FLOORPLAN miss register gap %.2f um" $mshr_gap]

# SOUTH ROW
# Each engine's history pair stands on the south edge, even macro facing east across its channel to the
# odd one. The pairs spread evenly over the band, with no less than a tapped channel between them.
set engines [llength $history_even]
if {[llength $history_odd] != $engines} {
  error "history macros do not pair up: $engines even, [llength $history_odd] odd"
}
set pair_width [expr {[macro_width [lindex $history_even 0]] + $::env(HISTORY_CHANNEL) + [macro_width [lindex $history_odd 0]]}]
set spare [expr {$band_right - $band_left - $engines * $pair_width}]
set pair_gap [expr {$spare / ($engines + 1)}]
set inner_gap [expr {max($pair_gap, $::env(MIN_MACRO_CHANNEL))}]
set outer_gap [expr {($spare - ($engines - 1) * $inner_gap) / 2.0}]
if {$outer_gap < 0} {
  error [format "history pairs do not fit in the south band: %.1f um short" [expr {-2 * $outer_gap}]]
}
set x [expr {$band_left + $outer_gap}]
foreach even $history_even odd $history_odd {
  place_macro -macro_name [$even getName] -orientation MY -location [list $x $core_bottom]
  set x [expr {$x + [macro_width $even] + $::env(HISTORY_CHANNEL)}]
  place_macro -macro_name [$odd getName] -orientation R0 -location [list $x $core_bottom]
  set x [expr {$x + [macro_width $odd] + $inner_gap}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
# Each interface leaves by the edge that faces its partner. clk_core enters at the middle of the south
# edge, under the clock tree's root, and APB stays over the west column.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set apb_end [expr {$core_left + $::env(WEST_COLUMN)}]
set_io_pin_constraint -pin_names [ports_like {host_* clk_cxl rst_cxl_n}] -region left:*
set_io_pin_constraint -pin_names [ports_like {mem_*}] -region right:*
set_io_pin_constraint -pin_names [ports_like {apb_* pclk presetn}] -region top:0-$apb_end
set_io_pin_constraint -pin_names [ports_like {rst_core_n scan_*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4

# ROWS AND TAPS
# Rows stop a halo short of every macro, which keeps cells out of the halo.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# SCAN FLOPS
swap_scan_flops

write_db $out/floorplan.odb
write_def $out/floorplan.def
