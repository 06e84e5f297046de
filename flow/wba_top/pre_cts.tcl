source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# lanes back on their clocks
# The common hook takes every hardened block's clock pins off the tree, the
# lanes' too. Only the memories are to be hung later, so the lanes' pins are
# connected again and dropped from the list.
set block [ord::get_db_block]
set hung {}
foreach entry $::wba_hung_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "wba_lane"} {
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
  } else {
    lappend hung $entry
  }
}
set ::wba_hung_clock_pins $hung
puts "wba: [llength $hung] memory clock pins stay off the tree"

source $::env(TOP_FLOW_DIR)/register_moves.tcl

proc pin_xy {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc compare_pin_x {a b} {
  return [expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# insert_buffer appends a number to the names it is given, so the buffer and
# its net are renamed to exactly the name asked for.
proc clock_buffer {name cell loads location} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  return [get_pins $name/A]
}

# core_clk sinks
set lanes [get_cells -filter "ref_name == wba_lane" *]
set lane_pins [lsort -command compare_pin_x [get_pins -of_objects $lanes -filter "name == core_clk"]]
set clock_net [get_nets -of_objects [lindex $lane_pins 0]]
set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
set sinks {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  if {[lsearch -exact $lane_pins $pin] < 0} {
    lappend sinks $pin
  }
}
puts "wba: [get_full_name $clock_net] drives [llength $lane_pins] lanes and [llength $sinks] registers and gates"

# logic band
# The band lies between the top of the lanes and the foot of the macro row.
set band_bottom 0.0
foreach lane $lanes {
  set band_bottom [expr {max($band_bottom, [[[sta::sta_to_db_inst $lane] getBBox] yMax] / 1000.0)}]
}
set band_top 1e9
foreach macro [get_cells -filter "ref_name =~ fake*" *] {
  set band_top [expr {min($band_top, [[[sta::sta_to_db_inst $macro] getBBox] yMin] / 1000.0)}]
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

# columns
# Column i is the strip of the band above lane i, split halfway between
# neighbouring lane pins. Its registers and its clock gates go on two taps.
set lane_x {}
foreach pin $lane_pins {
  lappend lane_x [lindex [pin_xy $pin] 0]
}
set columns [llength $lane_pins]
set large_gate 60
for {set column 0} {$column < $columns} {incr column} {
  set registers($column) {}
  set gates($column) {}
  set large_gates($column) {}
}
foreach pin $sinks {
  set x [lindex [pin_xy $pin] 0]
  set column 0
  while {$column < $columns - 1 && $x > ([lindex $lane_x $column] + [lindex $lane_x [expr {$column + 1}]]) / 2} {
    incr column
  }
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend registers($column) $pin
  } elseif {[llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] -filter "direction == input"]] > $large_gate} {
    lappend large_gates($column) $pin
  } else {
    lappend gates($column) $pin
  }
}

# taps
# A lane's flops sit about 230 ps behind its pin, while the band's registers
# get only the tree that the tool builds under their tap. Each lane tap
# therefore hangs on a pair node of the lane tree, and the register tap is the last stage of
# a chain of delay buffers. The clock gates take their own tap off the chain
# four stages earlier, since a gate adds about 95 ps for a dozen registers.
# A gate of more than 60 registers adds 170 to 220 ps, and each such gate
# gets a tap of its own on the pair node.
# The taps are small buffers that are not on the tree builder's list, which
# would skip a net driven by one of its own buffers.
set trunk_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_L
set delay_stages 6
set gate_lead 4
for {set column 0} {$column < $columns} {incr column} {
  set pin [lindex $lane_pins $column]
  lassign [pin_xy $pin] x y
  set lane_taps($column) [clock_buffer clk_core_lane_tap$column $trunk_cell $pin [list $x [expr {$band_bottom + 1.5}]]]
  set pair_loads($column) {}
  set gate 0
  foreach gate_pin $large_gates($column) {
    lappend pair_loads($column) [clock_buffer clk_core_gate_tap${column}_$gate $delay_cell $gate_pin [pin_xy $gate_pin]]
    incr gate
  }

  # the chain runs up from the pair node's row towards the registers
  set chain_y [expr {$band_bottom + 6.0}]
  set step [expr {([lindex [centroid $registers($column)] 1] - $chain_y) / $delay_stages}]
  set loads $registers($column)
  for {set stage $delay_stages} {$stage > 0} {incr stage -1} {
    if {$stage == $delay_stages - $gate_lead && [llength $gates($column)] > 0} {
      lappend loads [clock_buffer clk_core_gate_tap$column $delay_cell $gates($column) [centroid $gates($column)]]
    }
    set name clk_core_delay${column}_$stage
    if {$stage == $delay_stages} {
      set name clk_core_register_tap$column
    }
    set loads [clock_buffer $name $delay_cell $loads [list $x [expr {$chain_y + $step * ($stage - 1)}]]]
  }
  lappend pair_loads($column) $loads
}

# H-tree
# The root at the centre of the band drives two trees of the same shape,
# each of two halves and four pairs of columns: one for the eight lane taps
# alone, so that every lane pin sees the same wire and load, and one for the
# columns' register and gate taps. On one shared tree the pair nodes carried
# unequal band loads, and the lanes' pins took core_clk 47 ps apart (make
# signoff on a20b5fd).
set node_y [expr {$band_bottom + 4.0}]
set root_loads {}
foreach tree {lane band} {
  set prefix [expr {$tree eq "lane" ? "clk_core_lane" : "clk_core"}]
  set half_loads(0) {}
  set half_loads(1) {}
  for {set pair 0} {$pair < $columns / 2} {incr pair} {
    set left [expr {2 * $pair}]
    set right [expr {$left + 1}]
    set x [expr {([lindex $lane_x $left] + [lindex $lane_x $right]) / 2}]
    set pair_x($pair) $x
    if {$tree eq "lane"} {
      set loads [list $lane_taps($left) $lane_taps($right)]
    } else {
      set loads [concat $pair_loads($left) $pair_loads($right)]
    }
    lappend half_loads([expr {$pair / 2}]) [clock_buffer ${prefix}_pair$pair $trunk_cell $loads [list $x $node_y]]
  }
  for {set half 0} {$half < $columns / 4} {incr half} {
    set x [expr {($pair_x([expr {2 * $half}]) + $pair_x([expr {2 * $half + 1}])) / 2}]
    lappend root_loads [clock_buffer ${prefix}_half$half $trunk_cell $half_loads($half) [list $x $band_middle]]
  }
}
set centre_x [expr {([lindex $lane_x 0] + [lindex $lane_x end]) / 2}]
clock_buffer clk_core_root $trunk_cell $root_loads [list $centre_x $band_middle]

# The scan clock mux by the port drives the 60 um down to the root. A
# buffer beside the mux measured no faster than the wire, and the mux is
# sized up instead.
replace_cell [get_cells -of_objects $clock_driver] AO21x2_ASAP7_75t_L

# scan_clk distribution
# In function mode scan_clk is no clock, and scan_mode is held constant, so
# neither the tree builder nor repair buffers the nets that run from the
# port side to the ten clock muxes across the die. The first routed top
# drove the scan_clk net, 106 fF, from one AND2x2: 2.5 ns of slew at the
# muxes, and in shift mode the lanes' rx_clk pins 0.86 ns behind the core
# muxes, which failed shift hold by up to 503 ps. The second drove the
# muxes' inverted select the same way, from one INVx1 (2.3 ns). Each such
# net gets a buffer beside each load; the buffers hang in three groups, by
# x, on a group buffer at their centre, and the groups on a root buffer
# beside the driver. The rx muxes are sized up like the core one.
proc fan_out_tree {prefix net} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set leaves {}
  set index 0
  foreach pin [lsort -command compare_pin_x $loads] {
    lappend leaves [clock_buffer ${prefix}_leaf$index BUFx4f_ASAP7_75t_L $pin [pin_xy $pin]]
    incr index
  }
  set count [llength $leaves]
  set groups {}
  for {set group 0} {$group < 3} {incr group} {
    set members [lrange $leaves [expr {$group * $count / 3}] [expr {($group + 1) * $count / 3 - 1}]]
    lappend groups [clock_buffer ${prefix}_group$group BUFx12f_ASAP7_75t_L $members [centroid $members]]
  }
  set root [clock_buffer ${prefix}_root BUFx16f_ASAP7_75t_L $groups [pin_xy $driver]]
  # Repeaters run from the root to each group buffer at most 50 um apart.
  # One halfway repeater was not enough on the run to the far group: the
  # fourth routed top read 348.5 ps of slew at SS at its input.
  lassign [pin_xy $root] root_x root_y
  set repeaters 0
  for {set group 0} {$group < 3} {incr group} {
    set group_input [get_pins ${prefix}_group$group/A]
    lassign [pin_xy $group_input] group_x group_y
    set length [expr {abs($group_x - $root_x) + abs($group_y - $root_y)}]
    set segments [expr {max(2, int(ceil($length / 50.0)))}]
    set load $group_input
    for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / $segments}]
      set load [clock_buffer ${prefix}_mid${group}_$step BUFx12f_ASAP7_75t_L $load \
                  [list [expr {$root_x + ($group_x - $root_x) * $fraction}] \
                        [expr {$root_y + ($group_y - $root_y) * $fraction}]]]
      incr repeaters
    }
  }
  puts "wba: [get_full_name $net] reaches its $count loads through [expr {$count + 4 + $repeaters}] buffers"
}

proc scan_clock_distribution {} {
  # scan_mode
  # buffer_ports skips an input under case analysis, so the scan_mode port
  # drove the eight lanes' pins at the die's foot and the gates at its head
  # unbuffered (886 ps of slew at SS on the third routed top). It gets a
  # buffer at the port, and its net the same tree as the others below.
  set mode_term [[ord::get_db_block] findBTerm scan_mode]
  set mode_box [$mode_term getBBox]
  set mode_loads [get_pins -of_objects [get_nets [[$mode_term getNet] getName]] -filter "direction == input"]
  clock_buffer scan_mode_port BUFx4f_ASAP7_75t_L $mode_loads \
    [list [expr {[$mode_box xMin] / 1000.0}] [expr {[$mode_box yMin] / 1000.0 - 1.5}]]
  fan_out_tree scan_mode [get_nets scan_mode_port_net]

  set net [get_nets [[[[ord::get_db_block] findBTerm scan_clk] getNet] getName]]
  # walk forward through single-load cells to the net that fans out
  for {set level 0} {$level < 4} {incr level} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 4} {
      break
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 10} {
    error "wba: scan_clk fans out to [llength $loads] pins, not the ten clock muxes"
  }
  # the muxes' select nets: every other input that is neither this net nor
  # a clock port's
  set selects [dict create]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -of_objects $input]
      if {[get_full_name $input_net] eq [get_full_name $net]} {
        continue
      }
      if {[llength [get_ports -quiet [get_full_name $input_net]]] > 0} {
        continue
      }
      if {[llength [get_pins -of_objects $input_net -filter "direction == input"]] > 4} {
        dict set selects [get_full_name $input_net] $input_net
      }
    }
    if {[get_property $cell ref_name] eq "AO21x1_ASAP7_75t_R"} {
      replace_cell $cell AO21x2_ASAP7_75t_L
    }
  }
  fan_out_tree scan_clk $net
  set index 0
  dict for {name select_net} $selects {
    fan_out_tree scan_select$index $select_net
    incr index
  }
}
scan_clock_distribution

# tree below the taps
# Given a list of nets, the tree builder leaves every other net alone, which
# keeps the trunk as built. The list is every net that reaches a register, a
# clock gate or a lane's rx_clk, in every clock domain: a net behind a clock
# gate gets no tree unless it is named. The lane taps and the taps of large
# gates drive a single pin and are left out.
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set tree_pins [concat [all_registers -clock_pins] [get_pins -of_objects $gate_cells -filter "name == CLK || name == GCLK"]]
set tree_nets {}
foreach pin $tree_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![string match clk_core_lane_tap* $name] && ![string match clk_core_gate_tap*_*_net $name]} {
    dict set tree_nets $name 1
  }
}
puts "wba: [dict size $tree_nets] clock nets get a tree"
# Leaf clusters are smaller than the lane's: with 30 sinks within 60 um, one
# leaf of the read engine's skid registers spanned 88 um and gave 77.6 ps of
# clock slew at TT against 60 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
                      -sink_clustering_max_diameter 40 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                      -clk_nets [join [dict keys $tree_nets]]]
