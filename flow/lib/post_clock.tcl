# Timing repair after the clock tree

source $::env(FLOW_LIBRARY)/clock.tcl

# attach macro clocks
clock_attach_macro_pins

# reread constraints
# Port budgets count from the mean clock arrival, which exists only now that
# the tree is built, so the project SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair and legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
