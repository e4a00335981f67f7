# setup repair before legalization
# The stock placement step repairs only slew and load. The growth recurrence
# also needs sizing and threshold swaps there, so that the clock tree starts
# from a placement that meets setup.
estimate_parasitics -placement
repair_timing_helper -setup
