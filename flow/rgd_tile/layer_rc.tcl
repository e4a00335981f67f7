source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, over twice what the tree's
# trunks on M5 have, which overstates insertion before routing.
set_wire_rc -clock -layer M5
