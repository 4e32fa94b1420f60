# EXTRACTION FROM THE DEF
# The open extractor, with the via resistances of the kit's RC settings (setRC.tcl, in kilohms there).
# The technology LEF has none, and the layout tool's own extraction writes none either, so its wires
# read the memory port's paths up to 4 ps away from sign-off's. This extraction writes sign-off's SPEF.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIA RESISTANCE
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "SPEF no cut layer $name for the kit's via resistance"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "SPEF via %s %.1f ohm" $name [expr {$kilohms * 1000.0}]]
    incr cuts
  } elseif {[regexp {set_layer_rc\s+-via} $line]} {
    error "SPEF unread via line in setRC.tcl: $line"
  }
}
close $file
if {$cuts == 0} {
  error "SPEF the kit's RC settings give no via resistance"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "SPEF written with $cuts via resistances"
