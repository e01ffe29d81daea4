# Bank clocks and timing repair after the tree

source $::env(FLOW_DIR)/clock_leaves.tcl
source $::env(FLOW_DIR)/bank_clocks.tcl
global_connect

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(XCVR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
