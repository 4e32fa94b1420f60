# MEMORY PORT WINDOW: WIRES FOR THE ONE-CORNER SESSIONS
# The routed layout's wires, extracted once with coupling for the sessions of flow/window_judge.tcl,
# which read the layout from its DEF. The extraction runs in the open extractor, from the same DEF,
# with the via resistances that the kit's RC settings give (setRC.tcl, in kilohms there): the
# technology LEF has none, and without them the port paths read up to 4 ps away from the wires of
# the finished layout (run record of the area recovery, attempt 4).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "WINDOW no cut layer $name for the kit's via resistance"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "WINDOW via %s %.1f ohm" $name [expr {$kilohms * 1000.0}]]
    incr cuts
  } elseif {[regexp {set_layer_rc\s+-via} $line]} {
    error "WINDOW unread via line in setRC.tcl: $line"
  }
}
close $file
if {$cuts == 0} {
  error "WINDOW the kit's RC settings give no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "WINDOW spef written with $cuts via resistances"
