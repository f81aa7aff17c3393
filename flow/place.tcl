# SETUP REPAIR
# Repair setup at both corners on the legal placement and legalize the few
# cells that moved, so that the placed database shows the timing that the
# tree starts from. Hold waits for the tree. The stock detailed placement
# reads the platform's wire model after the design's, so it is read again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
