# Timing ECO on the routed database: repair slew, capacitance and timing
# with extracted parasitics, then route again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
set block [ord::get_db_block]

# routed parasitics, read once for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco before"
report_worst_slack -max
report_worst_slack -min
report_tns

# a clean database is passed on as it is
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![info exists ::env(WBA_ECO_TCL)]} {
  puts "eco: no setup, hold or electrical miss, nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# fillers out, so new cells have room
remove_fillers

# placement and connections before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the level's own moves ahead of repair
set ::wba_eco_nets {}
if {[info exists ::env(WBA_ECO_TCL)]} {
  source $::env(WBA_ECO_TCL)
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -max_buffer_percent 40

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that no routed net moves without a reason.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::wba_eco_nets {
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental

# The router does not take up a routed database in a session of its own.
# With only the changed nets' wires destroyed, its first iteration on the
# lane counted 191,108 markers half way through, and 419,807 at 90% with the
# other nets' guides cleared. Every signal wire is destroyed, and every net
# is routed again along its global route.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the repaired timing, from fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "eco after"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
