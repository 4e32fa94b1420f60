# STAGE FIGURES
# Setup at the slow corner, hold at both, cell area and the share of hold buffers, written to one file
# and the log. Hold buffers keep the names that hold repair gives them.
proc stage_report {file_name stage {slow slow} {fast fast}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set lines {}
  lappend lines [format "%s setup slow  wns %8.1f tns %10.1f ps" $stage \
                   [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow]]
  foreach corner {slow fast} {
    set scene [set $corner]
    lappend lines [format "%s hold  %-5s wns %8.1f tns %10.1f ps" $stage $corner \
                     [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  lappend lines [format "%s cells %d area %.1f um2, hold buffers %d area %.1f um2 (%.2f%%)" $stage \
                   $cell_count $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  set file [open $file_name w]
  foreach line $lines {
    puts $file $line
    puts "STAGE $line"
  }
  close $file
}
