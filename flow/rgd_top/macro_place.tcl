source [file join [file dirname [info script]] geometry.tcl]

# each tile and SRAM to its slot, by master and instance index
set placed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    rgd_tile {
      set found [regexp {u_tile_(\d+)} $name -> index]
      set slot "tile $index"
    }
    fakeram_256x128 {
      set found [regexp {u_win_(\d+)} $name -> index]
      set slot "win $index"
    }
    fakeram_256x64 {
      set found [regexp {u_(dmap|frame)_(\d+)} $name -> kind index]
      set slot "$kind $index"
    }
    default {
      continue
    }
  }
  if {!$found || ![dict exists $slots $slot]} {
    utl::error FLW 901 "macro $name has no slot in the floorplan"
  }
  if {[dict exists $placed $slot]} {
    utl::error FLW 902 "macros $name and [dict get $placed $slot] both map to $slot"
  }
  lassign [dict get $slots $slot] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  dict set placed $slot $name
}
foreach slot [dict keys $slots] {
  if {![dict exists $placed $slot]} {
    utl::error FLW 903 "no macro found for $slot"
  }
}

# A soft blockage keeps global placement out of each SRAM pin channel, which
# is left to the router. Hold buffers for the SRAM inputs may still be
# legalized there.
foreach box $pin_channels {
  create_blockage -region $box -soft
}
