# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_height [expr {[[$block getCoreArea] dy] / $dbu}]

# The load and result registers and the sequencer take a band along the spine
# edge, about half an array row high. Above it lies the match array, which
# switches hardest, so M6 straps there come at half the pitch.
set strap_pitch 5.4
set spine_band [expr {$core_height / (2 * $::env(CUBE_EDGE))}]
set array_straps [expr {int(($core_height - $spine_band) / $strap_pitch)}]

# grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {0.513 + $strap_pitch / 2 + $strap_pitch * ceil($spine_band / $strap_pitch)}] \
  -number_of_straps $array_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
