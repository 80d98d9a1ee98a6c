# Port budgets count from the mean arrival of the built tree, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(WQM_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
