# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 and M6 straps carry them up, and the M8 and M9 mesh carries
# only power. M7 is left to signals, so the M6 straps drop from the M9 straps that cross them, through
# stacked vias. The M9 straps are the block's supply pins.
set strap_pitch $::env(GRID_STRAP_PITCH)
set mesh_pitch $::env(GRID_MESH_PITCH)
set mesh_width $::env(GRID_MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The long V6 cuts (0.288 um) need 45 nm between them, so the stack steps 0.34 um in x, and 0.114 um
# in y as V8 needs. Two columns keep the stack's M7 pad 0.628 um wide, under the 0.64 um width limit
# of M7, where a full array across the 1.6 um M9 strap left a 1.5 um pad.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros block M1 to M4 and have their supply pins on M4, so M5 straps cross each macro and drop
# onto those pins.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
