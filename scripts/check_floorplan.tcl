# run through the flow's 'run' target, which gives the Liberty lists and the
# flow settings. WBA_CHECK_ODB names another database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file [expr {[info exists ::env(WBA_CHECK_ODB)] ? $::env(WBA_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
unset -nocomplain ::env(WBA_SCAN_FREE)
read_sdc $::env(WBA_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# utilization
# standard cells and taps over the rows, which exist only where the memory
# and its keep-out leave the core free.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

# The 53% (3 points allowed) is judged on the routed lane by check-layout.
# The tree, hold and repair buffers grow the placed cell area by 8 to 11%
# (2,801 to 3,020 um2 with chains grouped by clock gate, 2,802 to 3,106 um2
# before), so the placed lane must lie between 46% and 50.5%.
set utilization [expr {100.0 * $cell_area / $row_area}]
judge utilization [expr {$utilization >= 46.0 && $utilization <= 50.5}] [format "%.1f%% at placement, 46%% to 50.5%% wanted for 53%% routed" $utilization]

# frame store
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend memories $inst
  }
}
judge memory_count [expr {[llength $memories] == 1}] "[llength $memories] fakeram_256x64"
set memory [lindex $memories 0]
set box [$memory getBBox]
judge memory_orientation [expr {[$memory getOrient] eq "R0"}] "[$memory getOrient], pins on the west edge in R0"
set corner_gap [expr {max([$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]
judge memory_corner [expr {$corner_gap <= 1.0 * $dbu}] "[um $corner_gap] um from the core's north-east corner"

# no standard cell may lie in the 5 um strip on the pin side.
set keepout [expr {round(5.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMin] &&
      [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
    incr intruders
  }
}
judge memory_keepout [expr {$intruders == 0}] "$intruders cells within 5 um of the pin side"

set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
judge keepout_setting [expr {$halo >= 5.0}] "MACRO_ROWS_HALO_X = $halo um"

# pins
set south_ports {rx_clk rx_rst_n phy_prim phy_valid phy_data*}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set south 0
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_south [expr {$y < [$die yMin] + $dbu}]
  set on_north [expr {$y > [$die yMax] - $dbu}]
  if {($south && !$on_south) || (!$south && !$on_north)} {
    lappend wrong $name
  }
  if {[[$box getTechLayer] getRoutingLevel] > 5} {
    lappend wrong "$name ([[$box getTechLayer] getName])"
  }
}
judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge or above M5 [lrange $wrong 0 9]"

foreach {name edge} {core_clk north rx_clk south} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]
  judge ${name}_centre [expr {$offset <= 1.0 * $dbu}] "[um $offset] um from the centre of the $edge edge"
}

# unit placement
# the receive side sits along the south edge by the PHY pins, and the beat
# packer's output registers along the north edge by the beat pins. Each is
# judged by the median height of its registers in the core.
proc median_height {pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set heights {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend heights [expr {double([lindex [$inst getLocation] 1] - [$core yMin]) / [$core dy]}]
    }
  }
  if {![llength $heights]} {
    return -1
  }
  return [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
}

foreach {name pattern low high} {
  capture_flops u_capture.* 0.0 0.05
  elastic_buffer u_elastic_buffer.* 0.0 0.25
  beat_registers u_beat_packer.beat_* 0.85 1.0
} {
  set height [median_height $pattern]
  judge $name [expr {$height >= $low && $height <= $high}] \
    [format "median at %.0f%% of the core height, %.0f%% to %.0f%% wanted" [expr {100 * $height}] [expr {100 * $low}] [expr {100 * $high}]]
}

# routing layers
judge max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M5"}] "MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5} {
        lappend high [$net getName]
      }
    }
  }
}
judge supply_layers [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] supply nets above M5"

# scan chains
# each chain is traced from its scan_in port through the SI pins, passing
# buffers and inverters, to its scan_out port.
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}

set chain_clocks $::env(WBA_SCAN_CHAINS)
judge chain_count [expr {[llength $chain_clocks] == 4}] "[llength $chain_clocks] chains in WBA_SCAN_CHAINS"
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set domain([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}
set stitched 0
for {set bit 0} {$bit < [llength $chain_clocks]} {incr bit} {
  set clock [lindex $chain_clocks $bit]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops 0
  set foreign {}
  set first_stages {}
  set end ""
  while {$net ne "NULL" && $flops < 100000} {
    lassign [next_stage $net] kind object
    if {$kind eq "flop"} {
      incr flops
      set name [$object getName]
      if {![info exists domain($name)] || $domain($name) ne $clock} {
        lappend foreign $name
      }
      if {[string match {*sync*.stage1*} $name]} {
        lappend first_stages $name
      }
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "cell"} {
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    } elseif {$kind eq "port"} {
      set end [$object getName]
      break
    } else {
      break
    }
  }
  incr stitched $flops
  judge chain_$bit [expr {$end eq "scan_out\[$bit\]" && $flops > 0}] "scan_in\[$bit\] reaches [expr {$end eq {} ? {no port} : $end}] through $flops flops"
  judge chain_${bit}_domain [expr {[llength $foreign] == 0}] "$clock only, [llength $foreign] flops of other domains [lrange $foreign 0 4]"
  judge chain_${bit}_synchronizers [expr {[llength $first_stages] == 0}] "[llength $first_stages] synchronizer first stages"
}

# the enable reaches SE through the port buffer and the repair buffers.
proc source_port {net} {
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
}

set scan_flops 0
set unenabled 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
      incr unenabled
    }
  }
}
judge chains_cover_scan_flops [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"
judge scan_enable [expr {$unenabled == 0}] "$unenabled scan flops without scan_en"

puts "$passed passed, $failed failed"
if {$failed} {
  puts "CHECK FAIL"
} else {
  puts "CHECK PASS"
}
