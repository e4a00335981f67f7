foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, and on request the clock nets; signal wires would hide
# the floorplan at this size
set clocks [expr {[info exists ::env(IMAGE_CLOCK_NETS)] && $::env(IMAGE_CLOCK_NETS)}]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock $clocks] \
  $::env(IMAGE_FILE)
