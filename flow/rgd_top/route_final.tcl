# Last global route of the top, over the finished netlist.
#
# The global route stage ends with incremental routes after each repair,
# and the last of them gets only a few passes: the stage used to end with
# 12 gcell edges one track over the adjusted capacity, all of them in the
# logic bands and at the dmap column's pin edge. Routing the finished
# netlist again in full, with passes enough to settle, leaves 5, at gcells
# that macro obstructions narrow to 7 to 25 horizontal tracks. Capacity
# and layer adjustment stay as the stage set them.
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
