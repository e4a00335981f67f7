source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}$core]
puts [format "die %.3f x %.3f um: tiles %.3f x %.3f um, SRAM band %.3f to %.3f um, island gaps %.3f um" \
  $die_width $die_height $tile_width $tile_height $band_bottom $band_top $island_gap]
