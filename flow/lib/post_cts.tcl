# Timing repair after the clock tree (POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING).
# The port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the flow's SDC is read again before the repair.
# The flow unsets SDC_FILE by this stage; FLOW_SDC names the same file.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
