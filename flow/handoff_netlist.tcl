read_db $::env(LOAD_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# A master whose pins are all supplies (taps, fillers, decaps) has no function, so simulation leaves it out.
set physical {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    dict incr physical [$master getName]
    incr placed
  }
}
if {![dict size $physical]} {
  puts "NETLIST FAIL no tap or filler in $::env(LOAD_DB)"
  exit 1
}
dict for {master count} $physical {
  puts "NETLIST physical $master $count"
}

write_verilog -remove_cells [dict keys $physical] $::env(SIM_NETLIST)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
puts "NETLIST instances [llength [$block getInsts]], physical only $placed"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "NETLIST die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
