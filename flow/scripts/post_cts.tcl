# Port budgets count from the mean arrival of the built tree, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(HOMAM_SDC)

repair_timing_helper

detailed_placement
check_placement -verbose
