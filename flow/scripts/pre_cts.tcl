# clock wires are estimated on M5, where the tree is routed, and not with the
# platform's default resistance, which is nearly three times M5's.
set_wire_rc -clock -layer M5

# memories off the tree
# The tree builder puts the memories on a tree of their own and delays the
# register tree to match it. They are hung on the register tree once it is
# built (flow/scripts/hang_macros.tcl).
set ::wba_hung_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::wba_hung_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "wba: [llength $::wba_hung_clock_pins] macro clock pins taken off the tree"
