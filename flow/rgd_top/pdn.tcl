source [file join [file dirname [info script]] geometry.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Rails and M5/M6 straps feed the logic bands and the island, M7
# straps cross the tiles, and M8/M9 form the mesh under the bumps. The M8 and
# M9 straps are 1.5 um wide at 1.0 um spacing, the least that the wide-wire
# rule allows beside a parallel strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants V6 cuts 45 nm apart and V8 cuts wider spaced than
# pdngen's arrays give, so these connections set their own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps onto their M6 grid. A halo as wide as half a channel
# keeps the M5 and M6 straps out of the channels between tiles, where they
# stood against the face pins. The outer sides keep the rows' halo.
set inner [expr {$tile_channel / 2}]
set outer $::env(MACRO_ROWS_HALO_X)
set columns [dict create west {} middle {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rgd_tile" && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
    dict lappend columns [lindex {west middle middle east} [expr {$index % 4}]] [$inst getName]
  }
}
foreach {side halo} [list west [list $outer 0.54 $inner 0.54] middle [list $inner 0.54 $inner 0.54] east [list $inner 0.54 $outer 0.54]] {
  define_pdn_grid -macro -name tiles_$side -instances [dict get $columns $side] -voltage_domains CORE -halo $halo
  add_pdn_connect -grid tiles_$side -layers {M6 M7} -cut_pitch 0.078
}

# SRAMs: the core M5 straps run over them and take their M4 rails
define_pdn_grid -macro -name srams -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
