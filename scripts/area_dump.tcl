# Writes every instance of a layout database or of a synthesized netlist, one line each, for
# scripts/area_breakdown.py: name, master, master type, area (um2), place (um), the nets on its input
# pins (pin=net) and on its output pins, and whether an output net is a clock net. A missing input, a
# block without instances or a master without a size stops the run with an error.
set out_file $::env(AREA_OUT)
if {[info exists ::env(AREA_DB)] && $::env(AREA_DB) ne ""} {
  set source $::env(AREA_DB)
  if {![file isfile $source]} {
    error "AREA no database at $source"
  }
  read_db $source
} else {
  set source $::env(AREA_NETLIST)
  if {![file isfile $source]} {
    error "AREA no netlist at $source"
  }
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $source
  link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "AREA no block in $source"
}
set dbu [$block getDefUnits]
set count 0
set file [open $out_file.tmp w]
puts $file "source\t$source"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$width <= 0 || $height <= 0} {
    error "AREA master [$master getName] of [$inst getName] has no size"
  }
  lassign [$inst getLocation] x y
  set inputs {}
  set outputs {}
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
  puts $file [join [list inst [$inst getName] [$master getName] [$master getType] \
    [format %.6f [expr {double($width) * $height / $dbu / $dbu}]] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
    [join $inputs { }] [join $outputs { }] $clock] \t]
  incr count
}
if {$count == 0} {
  error "AREA no instances in $source"
}
puts $file "end\t$count"
close $file
file rename -force $out_file.tmp $out_file
puts "AREA wrote $count instances of $source"
