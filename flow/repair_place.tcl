# setup repair on placement parasitics
# The stock flow repairs setup only after the clock tree. Here it runs once
# the cells have places, and the legalizer after it puts the resized cells on
# sites.
estimate_parasitics -placement
repair_timing_helper -setup
