# registers placed at their D cone
# be_cred_ready's D cone sits with the release unit's control, about 300 um
# west of the back-end ports, while its output pulls the register to its
# port. There the input path from be_cred_valid crossed the core twice and
# missed setup by 72.8 ps at SS after the tree. Next to its D driver the
# input crosses once, and the crossing that is left is a register path with
# a whole cycle.
#
# Before the tree a moved register is clustered where it lands. After it,
# the register takes the nearest leaf of a core_clk register tap, and both
# clock nets are listed in ::wba_eco_nets to be routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::wba_moved_registers {}
foreach name {u_core.u_release.be_cred_ready$_SDFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register_moves: no register $name"
  }
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 20 * $dbu} {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::wba_moved_registers $inst
  puts [format "wba: %s moved from (%.1f, %.1f) to its D driver at (%.1f, %.1f)" $name \
          [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set leaves {}
  foreach candidate [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_core_register_tap* [$candidate getName]]} {
      lappend leaves $candidate
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }
  set nearest NULL
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set new_net [[$nearest findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  lappend ::wba_eco_nets $old_net $new_net
  puts "wba: $name clocked from [$nearest getName]"
}
