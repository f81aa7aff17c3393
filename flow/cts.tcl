# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so read the SDC again
# before timing repair. SDC_FILE is unset by this stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
