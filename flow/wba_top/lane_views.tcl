# One corner a session. With both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(LANE_VIEW_CORNER)
set out_dir $::env(LANE_VIEW_DIR)
file mkdir $out_dir
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_VIEW_DB)

# function mode
# With WBA_VIEWS set the lane's SDC drives only its data inputs, so the clock
# pins carry no driving cell into the model's arcs. Clocks are ideal before the lane's tree
# is built.
if {[string match {[456]_*} [file tail $::env(LANE_VIEW_DB)]]} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(WBA_SCAN_FREE)
set ::env(WBA_VIEWS) 1
read_sdc $::env(WBA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(LANE_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name wba_lane_$corner -cell_name wba_lane $out_dir/wba_lane_$corner.lib
# The abstract is replaced only when it changes, since the top's flow
# restarts from synthesis on a newer LEF.
if {$corner eq "slow"} {
  set lef $out_dir/wba_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef.new
  set new [open $lef.new]
  set new_text [read $new]
  close $new
  set old_text ""
  if {[file exists $lef]} {
    set old [open $lef]
    set old_text [read $old]
    close $old
  }
  if {$new_text ne $old_text} {
    file rename -force $lef.new $lef
  } else {
    file delete $lef.new
  }
}
