source $::env(FLOW_SCRIPTS)/hang_macros.tcl

# port budgets follow the built tree, so the SDC is read again with
# propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
