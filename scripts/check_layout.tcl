# run by openroad with LAYOUT_DB naming a lane or top database. LAYOUT_BREAK
# names a database to write instead, a copy spoilt for every check of its
# level.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set level [$block getName]
if {$level ni {wba_lane wba_top}} {
  puts "unknown block $level"
  exit 1
}
set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  return [$layer getRoutingLevel]
}

# negative test
# the lane copy loses a third of its rows, and one signal net is routed on M6
# instead. The top copy moves lane 3 east by 6 um, and one signal net is
# routed on M8.
if {[info exists ::env(LAYOUT_BREAK)]} {
  set signal ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      set signal $net
      break
    }
  }
  if {$level eq "wba_lane"} {
    set rows [$block getRows]
    foreach row [lrange $rows 0 [expr {[llength $rows] / 3}]] {
      odb::dbRow_destroy $row
    }
    set layer [$tech findLayer M6]
  } else {
    set lane [$block findInst u_lane3]
    lassign [$lane getLocation] x y
    $lane setPlacementStatus PLACED
    $lane setLocation [expr {$x + round(6.0 * $dbu)}] $y
    set layer [$tech findLayer M8]
  }
  set wire [$signal getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $signal]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [$core xMin] [$core yMin]
  $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
  $encoder end
  write_db $::env(LAYOUT_BREAK)
  puts "spoilt copy of $level in $::env(LAYOUT_BREAK)"
  exit 0
}

# utilization
# standard cells and taps over the rows, less the rows under hard
# blockages. Filler and decap cells are left out, since the final database
# holds them.
proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * double($dy) : 0.0}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set row_area [expr {$row_area - [overlap $box [$blockage getBBox]]}]
    }
  }
}
set cell_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
set detail [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows, %.0f um2 of filler and decap left out)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {$filler_area / $dbu / $dbu}]]
if {$level eq "wba_lane"} {
  judge utilization [expr {abs($utilization - 53.0) <= 3.0}] "$detail, 53% wanted (3 points allowed)"
} else {
  puts [format "info  %-22s %s" utilization $detail]
}

# channels
# neighbours in a row overlap in y. Each gap is from one outline to the
# next, and a negative gap is an overlap. The ends of a row are listed but
# not judged, since the macro row leaves its open region at the east end.
proc row_gaps {insts} {
  set sorted [lsort -integer -index 0 [lmap inst $insts {list [[$inst getBBox] xMin] $inst}]]
  set gaps {}
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set left [lindex $sorted [expr {$index - 1}] 1]
    set right [lindex $sorted $index 1]
    set a [$left getBBox]
    set b [$right getBBox]
    if {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend gaps [list [expr {[$b xMin] - [$a xMax]}] [$left getName] [$right getName]]
    }
  }
  return [list $gaps [lindex $sorted 0 1] [lindex $sorted end 1]]
}

proc short_name {name} {
  regsub {^u_core\.} [string map {\\ {}} $name] {} name
  regsub {\.u_macro$} $name {} name
  return $name
}

if {$level eq "wba_top"} {
  set lanes {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "wba_lane"} {
      lappend lanes $inst
    } elseif {[$master isBlock]} {
      lappend memories $inst
    }
  }
  judge instances [expr {[llength $lanes] == 8 && [llength $memories] == 21}] \
    "[llength $lanes] lanes and [llength $memories] memories, 8 and 21 wanted"

  foreach {group insts} [list "macro row" $memories "lane row" $lanes] {
    if {![llength $insts]} {
      continue
    }
    lassign [row_gaps $insts] gaps first last
    puts [format "\n%-10s %-40s %-40s %8s" $group "west" "east" "gap um"]
    set widest -1e9
    set narrowest 1e9
    foreach gap $gaps {
      lassign $gap width west east
      puts [format "%-10s %-40s %-40s %8.3f" "" [short_name $west] [short_name $east] [um $width]]
      set widest [expr {max($widest, $width)}]
      set narrowest [expr {min($narrowest, $width)}]
    }
    set ends [list [expr {[[$first getBBox] xMin] - [$core xMin]}] [expr {[$core xMax] - [[$last getBBox] xMax]}]]
    puts [format "%-10s %-40s %-40s %8.3f" "" "core edge" [short_name [$first getName]] [um [lindex $ends 0]]]
    puts [format "%-10s %-40s %-40s %8.3f" "" [short_name [$last getName]] "core edge" [um [lindex $ends 1]]]
    judge "$group gaps" [expr {[llength $gaps] == [llength $insts] - 1 && $widest <= 12.0 * $dbu && $narrowest >= 0}] \
      [format "%d gaps between %d neighbours, %.3f to %.3f um, at most 12 um" [llength $gaps] [llength $insts] [um $narrowest] [um $widest]]
  }
  puts ""
}

# routing layers
# every routed and special wire, vias by both their layers, and the ports'
# pin shapes.
set signal_top [expr {$level eq "wba_lane" ? 5 : 7}]
set supply_top [expr {$level eq "wba_lane" ? 5 : [routing_level M9]}]
set decoder [odb::dbWireDecoder]
set routed 0
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set levels {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {!$supply} {
      incr routed
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lappend levels [[$via getTopLayer] getRoutingLevel] [[$via getBottomLayer] getRoutingLevel]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        lappend levels [[$via getTopLayer] getRoutingLevel] [[$via getBottomLayer] getRoutingLevel]
      } elseif {$op ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          lappend levels [$layer getRoutingLevel]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend levels [[$via getTopLayer] getRoutingLevel] [[$via getBottomLayer] getRoutingLevel]
      } else {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  if {!$supply} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  if {[llength $levels]} {
    set highest [tcl::mathfunc::max {*}$levels]
    if {$supply && $highest > $supply_top} {
      lappend high_supply "[$net getName] (M$highest)"
    } elseif {!$supply && $highest > $signal_top} {
      lappend high_signal "[$net getName] (M$highest)"
    }
  }
}
judge signal_routing [expr {$routed > 0}] "$routed signal nets with routed wires"
judge signal_layers [expr {[llength $high_signal] == 0}] \
  "[llength $high_signal] signal nets above M$signal_top [lrange $high_signal 0 4]"
judge supply_layers [expr {[llength $high_supply] == 0}] \
  "[llength $high_supply] supply nets above M$supply_top [lrange $high_supply 0 4]"

if {$failures} {
  puts "LAYOUT FAIL"
  exit 1
}
puts "LAYOUT PASS"
