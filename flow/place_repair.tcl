# Setup repair at placement
# Placement leaves weak drivers on long wires that only the clock tree stage
# would repair. Repairing them here lets placement be judged on the timing
# that the tree will start from.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
