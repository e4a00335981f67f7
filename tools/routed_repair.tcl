# repair on extracted wires
# Setup and hold are repaired on the router's own extraction, the changed nets
# are routed again, and a round is kept only where it gains. The hold margin
# covers the few picoseconds by which the top's flat timing reads hold inside
# a tile worse than the tile alone.
repair_routed_timing -setup_margin 5 -hold_margin 6 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
