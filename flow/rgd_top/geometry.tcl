set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 900 "no LEF view of $name"
  }
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
}

proc up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

lassign [master_size rgd_tile] tile_width tile_height
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeram_256x64] small_width small_height

# Channels and bands, um. The outer tiles keep a margin from the die's side
# edges, so that their unused face inputs can be tied off from there. The
# logic bands and the island gaps hold the top's own logic, about 42,000
# cells after synthesis, and at 13 and 16 um they left the middle of the
# spine too crowded to route. At 20 um the bands still ended 41 to 47 tracks
# over in global routing, all on their horizontal layers between the island
# and the western SRAMs, where every east-west net of the north half passes
# under the tiles, which leave the top only M7. With 30 um islands the
# global route still ended 24 tracks over at the island's mouths; 34 um took
# that to 12, where a placement density of 0.60 and 6 um SRAM pin
# channels ended 47 and 30 over.
set core_margin 1.08
set tile_channel 10.0
set edge_margin 3.0
set pin_channel 5.0
set logic_band 24.0
set island_min 34.0

# Placement grid. Tiles go on the M5 track pitch and on 0.192 um, the common
# period of the M4 and M6 tracks, so that their pins land on tracks. The SRAM
# band goes on 2.16 um, the common period of the rows and the M4 tracks.
set site_width 0.054
set row_height 0.27
set track 0.048
set track_period 0.192
set band_grid 2.16

# outline
set row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set band_width [expr {19 * $ram_width + 8 * $pin_channel + 2 * $island_min}]
set die_width [up [expr {max($row_width + 2 * $edge_margin, $band_width + 2 * $core_margin)}] $site_width]
set south_row $core_margin
set band_bottom [expr {round(($south_row + $tile_height + $logic_band) / $band_grid) * $band_grid}]
set band_top [expr {$band_bottom + $ram_height}]
set north_row [up [expr {$band_top + $logic_band}] $track_period]
set die_height [expr {[up [expr {$north_row + $tile_height - $core_margin}] $row_height] + 2 * $core_margin}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# tiles: i = 4r + c, the north row (r = 1) R0 and the south row MX
set row_left [down [expr {($die_width - $row_width) / 2}] $track]
set slots [dict create]
for {set c 0} {$c < 4} {incr c} {
  set x [down [expr {$row_left + $c * ($tile_width + $tile_channel)}] $track]
  dict set slots "tile $c" [list $x $south_row MX]
  dict set slots "tile [expr {4 + $c}]" [list $x $north_row R0]
}

# Window SRAM pairs, index rising west to east: MY then R0 around a shared
# pin channel, so u_win_0 and u_win_15 sit at the die's edges.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set band_left $core_margin
set band_right [expr {$die_width - $core_margin}]
set pin_channels {}
for {set pair 0} {$pair < 8} {incr pair} {
  if {$pair < 4} {
    set x [expr {$band_left + $pair * $pair_width}]
  } else {
    set x [expr {$band_right - (8 - $pair) * $pair_width}]
  }
  dict set slots "win [expr {2 * $pair}]" [list $x $band_bottom MY]
  dict set slots "win [expr {2 * $pair + 1}]" [list [expr {$x + $ram_width + $pin_channel}] $band_bottom R0]
  lappend pin_channels [list [expr {$x + $ram_width}] $band_bottom [expr {$x + $ram_width + $pin_channel}] $band_top]
}

# Middle of the band: frame 0/1, island, dmap 0/1, island, frame 2/3. Each
# half of the island faces a frame pair's pins and one dmap's pins. The two
# SRAMs of a column stand 1.92 um apart, because abutted their end pins had
# no room for access wires.
set middle_left [expr {$band_left + 4 * $pair_width}]
set middle_right [expr {$band_right - 4 * $pair_width}]
set stack_gap 1.92
set lower [expr {$band_bottom - $stack_gap / 2}]
set upper [expr {$band_top - $small_height + $stack_gap / 2}]
set dmap_x [down [expr {($middle_left + $middle_right - $small_width) / 2}] $track]
dict set slots "frame 0" [list $middle_left $upper MY]
dict set slots "frame 1" [list $middle_left $lower MY]
dict set slots "dmap 0" [list $dmap_x $upper R0]
dict set slots "dmap 1" [list $dmap_x $lower MY]
dict set slots "frame 2" [list [expr {$middle_right - $small_width}] $upper R0]
dict set slots "frame 3" [list [expr {$middle_right - $small_width}] $lower R0]
set island_gap [expr {($middle_right - $middle_left - 3 * $small_width) / 2}]
if {$island_gap < $island_min - 1e-6 || 2 * $small_height > $ram_height + 1e-6} {
  utl::error FLW 904 "the middle of the SRAM band does not fit"
}

# channels between tiles
set tile_channels {}
for {set c 0} {$c < 3} {incr c} {
  set west [expr {[lindex [dict get $slots "tile $c"] 0] + $tile_width}]
  set east [lindex [dict get $slots "tile [expr {$c + 1}]"] 0]
  lappend tile_channels [list $west $south_row $east [expr {$south_row + $tile_height}]]
  lappend tile_channels [list $west $north_row $east [expr {$north_row + $tile_height}]]
}
set central_channel [list [expr {[lindex [dict get $slots "tile 5"] 0] + $tile_width}] [lindex [dict get $slots "tile 6"] 0]]
