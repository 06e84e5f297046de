# Physical ECO on the routed database, after the threshold-voltage swaps.
#
# What the swaps cannot mend is left to the resizer with the routed
# parasitics in view: slew on long wires, hold at pins whose paths are
# already at the slowest flavour, and setup where wire delay dominates.
# Unchanged cells are locked while the new and resized ones are legalized,
# and the design is routed again, globally and in detail. A second round of
# swaps on the new routing follows in a stage of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
set_propagated_clock [all_clocks]

# The stage reads the flow's list of barred cells itself: without it the
# first top's repair put 82 HB4xp67 delay cells in.
set_dont_use $::env(DONT_USE_CELLS)

set slew_margin [expr {[info exists ::env(WBA_ECO_SLEW_MARGIN)] ? $::env(WBA_ECO_SLEW_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(WBA_ECO_SETUP_MARGIN)] ? $::env(WBA_ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(WBA_ECO_HOLD_MARGIN)] ? $::env(WBA_ECO_HOLD_MARGIN) : 5.0}]

# parasitics
# Nets that the resizer changes are estimated from placement, every other
# net keeps its routed extraction. Fillers go first, since removing cells
# under read parasitics stops the estimator.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_state {label} {
  set setup [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
  set setup_worst [expr {[llength $setup] ? [format %.2f [expr {[[lindex $setup 0] slack] * 1e12}]] : "none"}]
  set setup_count [llength $setup]
  set hold [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  set hold_worst [expr {[llength $hold] ? [format %.2f [expr {[[lindex $hold 0] slack] * 1e12}]] : "none"}]
  set hold_count [llength $hold]
  set slew_count [sta::max_slew_violation_count]
  puts "eco repair $label: $setup_count setup misses (worst $setup_worst ps at SS),\
        $hold_count hold misses (worst $hold_worst ps at FF), $slew_count slew violations"
}

# every instance's master, place and nets before the edits
set block [ord::get_db_block]
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

report_state before
set cells_before [snapshot $block]

# A database that already meets setup at SS, hold at FF and the slew and
# capacitance limits is written as it stands (the kit's cells carry no
# fanout limit, and the timer's fanout count stops on this design). The margins above
# are for what the repair changes; repairing to them would reroute the
# whole top for no miss.
set clean 1
foreach {kind corner} {max slow min fast} {
  if {[llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 \
                  -endpoint_path_count 1 -slack_max 0]]} {
    set clean 0
  }
}
foreach count {max_slew_violation_count max_capacitance_violation_count} {
  if {[sta::$count] > 0} {
    set clean 0
  }
}
if {$clean} {
  puts "eco repair: no setup or hold miss and no slew or capacitance violation; the routing stays"
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
  exit
}

# repair
# The global router is not kept in step with the repair: the whole top is
# routed again below anyway. Restoring its routes from the detailed wires of
# 5_4_eco.odb stopped the top of cfd76d4's RTL in repair_timing with
# GRT-0703 (a restored route that reaches no pin).
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute
# Every signal wire is taken off and routed again from new global routes.
# Routing only the changed nets among the kept wires left the router with
# some 1,600 spacing markers on M1 and M2 that it could not clear, and it
# stopped in its third pass on a kept net's pin without an access point
# (DRT-1231).
set changed 0
set cells_after [snapshot $block]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "eco repair: nothing to repair, the routing stays"
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
  exit
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco repair: $changed cells new, moved or resized; $rerouted nets to route again"
set access_args {}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# route
source $::env(TOP_FLOW_DIR)/pre_detail_route.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1 \
                  -or_seed 1 -droute_end_iter 64]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco repair: the design has unrouted nets"
}
set report [open $::env(REPORTS_DIR)/5_5_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair_unclean.odb
  error "eco repair: $markers routing violations left"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
