# second repair on the routes as they stand
# The flow repairs timing once, then places and routes the changed nets
# again. On the second routed top that round ended at +37.2 ps of setup,
# and the saved database read -27.3 ps: hold repair had added 1,361
# buffers, and long nets came back from the incremental route longer than
# estimated (the read engine's pend_tuser, 182 um routed against 136 um).
# The repair is run again on the routes that detailed routing will follow.
estimate_parasitics -global_routing
puts "wba: before the second repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts "wba: after the second repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
