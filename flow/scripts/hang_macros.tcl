# Each memory clock pin that pre_cts.tcl took off is driven by a buffer of its
# own from the net that feeds the register leaf buffer nearest to it, so the
# memory sees about the latency of the flops around it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}

foreach entry $::wba_hung_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    if {[string first "_$net_name" [$leaf getName]] < 0} {
      continue
    }
    foreach leaf_iterm [$leaf getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set leaf_input $leaf_iterm
      }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf_input
    }
  }
  if {$nearest eq ""} {
    error "no register leaf buffer on $net_name for $inst_name"
  }
  set buffer_name clkbuf_macro_[string map {. _ / _ [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$nearest getNet]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {int($pin_x) - 4000}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "wba: $inst_name/$pin_name hung on [[$nearest getNet] getName] by $buffer_name"
}
