# WBA_SCAN_CHAINS names one SDC clock a chain, in scan port order.

# a synchronizer's first stage stays a plain flop outside the chains, so its
# output feeds only the second stage. The reset synchronizers' asynchronous
# flops have no scan twin and stay out as well.
set ::scan_skip {*sync*.stage1*}

proc scan_clocks {} {
  return [lsort -unique $::env(WBA_SCAN_CHAINS)]
}

proc scan_flops_of {clock master_pattern} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $::scan_skip [$inst getName]]} {
      continue
    }
    lappend flops $inst
  }
  return [lsort -command compare_names $flops]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# each DFFHQNxN becomes SDFHxN of the same Vt. Both have QN only, so the function
# and the register's name are kept.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach clock [scan_clocks] {
    foreach inst [scan_flops_of $clock DFFHQNx*] {
      regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
      set master [$db findMaster $scan_name]
      if {$master eq "NULL"} {
        error "scan: no scan twin $scan_name for [$inst getName]"
      }
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan findITerm $pin] connect $net
        }
      }
      [$scan findITerm SE] connect $enable
      incr swapped
    }
  }
  utl::info FLW 901 "scan: $swapped flops swapped for scan flops"
}

# serpentine order in bands of ten rows, so that each link is short.
proc serpentine_key {band x y} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# The registers behind one clock gate stay together, in serpentine order,
# and the groups follow each other in the serpentine order of their
# centres. A link between two branches of the tree takes their skew as a
# hold miss: ordered by place alone, the routed lane had 1,197 hold buffers
# on scan inputs, against a few dozen elsewhere.
proc scan_order {flops} {
  set block [ord::get_db_block]
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $inst
  }
  set keyed_groups {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [concat [serpentine_key $band $x $y] [list [$inst getName] $inst]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
      lappend ordered [lindex $entry 3]
    }
    set count [llength $members]
    set centre [serpentine_key $band [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend keyed_groups [concat $centre [list $key $ordered]]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed_groups]]] {
    lappend result {*}[lindex $entry 3]
  }
  return $result
}

# removes whatever the RTL drives a scan output with (a tie, through
# buffers), so that the chain can drive it.
proc release_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# rotates a chain so that its last flop is the one nearest the port. The
# wrap-around link from the serpentine's end to its start is the one long
# link left.
proc end_near_port {chain name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  set best ""
  set index 0
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return [concat [lrange $chain [expr {$nearest + 1}] end] [lrange $chain 0 $nearest]]
}

proc scan_stitch {{end_near_ports 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

  foreach clock [scan_clocks] {
    set ports {}
    set index 0
    foreach chain_clock $::env(WBA_SCAN_CHAINS) {
      if {$chain_clock eq $clock} {
        lappend ports $index
      }
      incr index
    }
    set flops [scan_order [scan_flops_of $clock SDFHx*]]
    set count [llength $ports]
    set total [llength $flops]

    # consecutive pieces of the serpentine, one a chain
    for {set piece 0} {$piece < $count} {incr piece} {
      set bit [lindex $ports $piece]
      set first [expr {$piece * $total / $count}]
      set last [expr {($piece + 1) * $total / $count - 1}]
      set chain [lrange $flops $first $last]
      if {$end_near_ports} {
        set chain [end_near_port $chain "scan_out\[$bit\]"]
      }

      # each scan port meets a cell of its own, never a flop's pin
      set input_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$bit"]
      lassign [[lindex $chain 0] getLocation] x y
      $input_buffer setLocation $x $y
      $input_buffer setPlacementStatus PLACED
      [$input_buffer findITerm A] connect [port_net "scan_in\[$bit\]"]
      set net [odb::dbNet_create $block "scan_in_$bit"]
      [$input_buffer findITerm Y] connect $net
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
      }

      # each SDFH stage inverts. An odd chain ends in an inverter, so that
      # scan_out follows scan_in, and an even one in a buffer.
      set inverted [expr {[llength $chain] % 2}]
      release_port "scan_out\[$bit\]"
      set output [$block findBTerm "scan_out\[$bit\]"]
      if {$inverted} {
        set driver [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "scan_out_inverter_$bit"]
      } else {
        set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
      }
      lassign [[lindex $chain end] getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_$bit"]
      [$driver findITerm Y] connect $net
      $output connect $net

      puts $report "chain $bit clock $clock flops [llength $chain] end_inverter $inverted"
      foreach inst $chain {
        puts $report "  [$inst getName]"
      }
      utl::info FLW 902 "scan: chain $bit on $clock, [llength $chain] flops"
    }
  }
  close $report
  global_connect
}
