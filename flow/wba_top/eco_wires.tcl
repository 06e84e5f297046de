# Wire ECO on the routed top, after its last swaps: the pins over a slew
# limit that no threshold-voltage swap can mend, because the wire makes the
# slew, get a buffer or lose a dummy load, and only the nets so changed are
# routed again, among the wires of all the others.
#
# - Data pins over the slew limit less WBA_WIRE_SLEW_MARGIN percent at any
#   of the three corners. The net's loads over WBA_WIRE_FAR_PCT percent of
#   the limit get a buffer of their own: in their midst when they are four
#   or more, which takes their capacitance off the long wire, and half way
#   from the driver when fewer, which splits the wire. On the top of
#   39fbc1d's RTL (make signoff at acf6372), net3858 ran from a BUFx10 over
#   some 70 um to 19 loads in a cluster 20 um wide: 18 ps at the driver, up
#   to 340 ps at the loads at FF, against 320 ps; net6751, from a BUFx16f,
#   was the other net over the limit.
# - Registers' clock pins over the clock slew limit, which holds at TT, read
#   at their worst corner, which is never faster: a pin within the limit
#   there is within it at TT. A dummy load that the tree builder hung on
#   such a net (an inverter named clkload* whose output drives nothing) is
#   taken off; a net without one gets a buffer of its driver's cell at the
#   centroid of its pins over the limit. On the same top,
#   clk_core_leaf_delay19_1_1 (a BUFx4f) stood between a skid register 57 um
#   to one side and the dummy INVx13 clkload48 50 um to the other: 97 ps at
#   the driver at SS, 74.6 ps at the register at TT in sign-off, against 60.
#
# A new cell goes to the filler nearest to its spot and is placed among the
# others, which stay locked, in room made by taking out the fillers around
# it. The nets whose pins changed lose their wires and get new global
# routes, and the detailed router keeps every other wire. Filler goes back
# in afterwards. The stage writes WBA_ECO_OUTPUT.odb; with nothing to mend
# it writes its input as it stands.
set input [expr {[info exists ::env(WBA_ECO_INPUT)] ? $::env(WBA_ECO_INPUT) : "5_7_swaps.odb"}]
set spef_stem [expr {[info exists ::env(WBA_ECO_SPEF)] ? $::env(WBA_ECO_SPEF) : "5_6_eco"}]
set output [expr {[info exists ::env(WBA_ECO_OUTPUT)] ? $::env(WBA_ECO_OUTPUT) : "5_7_wires"}]
set slew_limit [expr {[info exists ::env(WBA_SLEW_LIMIT)] ? $::env(WBA_SLEW_LIMIT) : 320.0}]
set clock_slew_limit [expr {[info exists ::env(WBA_CLOCK_SLEW_LIMIT)] ? $::env(WBA_CLOCK_SLEW_LIMIT) : 60.0}]
set slew_margin [expr {[info exists ::env(WBA_WIRE_SLEW_MARGIN)] ? $::env(WBA_WIRE_SLEW_MARGIN) : 5.0}]
set clock_margin [expr {[info exists ::env(WBA_WIRE_CLOCK_MARGIN)] ? $::env(WBA_WIRE_CLOCK_MARGIN) : 0.0}]
set far_pct [expr {[info exists ::env(WBA_WIRE_FAR_PCT)] ? $::env(WBA_WIRE_FAR_PCT) : 75.0}]
set data_buffer [expr {[info exists ::env(WBA_WIRE_BUFFER)] ? $::env(WBA_WIRE_BUFFER) : "BUFx6f_ASAP7_75t_SL"}]
set slew_bound [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set clock_bound [expr {$clock_slew_limit * (1.0 - $clock_margin / 100.0)}]

# Sign-off reads slew at SS, TT and FF, so the stage loads the typical
# corner beside the flow's two, with the lane's typical view.
if {[lsearch -exact $::env(CORNERS) typical] < 0} {
  set ::env(CORNERS) "$::env(CORNERS) typical"
  set ::env(TYPICAL_LIB_FILES) "$::env(TYPICAL_LIB_FILES) $::env(LANE_VIEW_DIR)/wba_lane_typical.lib"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/$spef_stem.spef
if {![file exists $spef]} {
  error "eco_wires: no parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# Pins over a bound at one corner, from the timer's own slew check with the
# bound set on the design in this session only (in the libraries' unit,
# ps). A line of the report that is neither a header nor a pin row stops
# the stage.
proc slew_pins {corner bound} {
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
      continue
    }
    error "eco_wires: slew report line not understood: $line"
  }
  return $pins
}

# Every pin over a bound: dict net -> dict pin -> worst slew. Data pins are
# read at each of the three corners. The clock limit holds at the
# registers' clock pins at TT, as sign-off reads it; they are read here at
# their worst corner, which is never faster than TT, so that a pin within
# the bound here is within it at TT.
set register_clocks [get_pins [all_registers -clock_pins]]
proc over_bounds {data_bound clock_bound} {
  set found [dict create]
  foreach corner {slow fast typical} {
    foreach item [slew_pins $corner $data_bound] {
      lassign $item name slew
      set pin [pin_of $name]
      set net [get_full_name [get_nets -of_objects $pin]]
      set old [expr {[dict exists $found $net $name] ? [dict get $found $net $name] : 0.0}]
      dict set found $net $name [expr {max($old, $slew)}]
    }
  }
  set_max_transition $::slew_limit [current_design]
  foreach pin $::register_clocks {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_bound} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      dict set found [get_full_name $net] [get_full_name $pin] $slew
    }
  }
  return $found
}

# a pin by its full name, whose brackets are part of the name
proc pin_of {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc pin_xy {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# New cells go where fillers stand, never on a macro or in a full row: the
# spot is moved to the centre of the filler nearest to it.
proc filler_spot {spot} {
  lassign $spot x y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $cy]
    }
  }
  if {$best eq ""} {
    error "eco_wires: no filler left to make room"
  }
  return $best
}

proc report_state {label} {
  set setup [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
  set hold [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  set sw [expr {[llength $setup] ? [format %.2f [expr {[[lindex $setup 0] slack] * 1e12}]] : "none"}]
  set hw [expr {[llength $hold] ? [format %.2f [expr {[[lindex $hold 0] slack] * 1e12}]] : "none"}]
  set over [over_bounds $::slew_limit $::clock_slew_limit]
  set npins 0
  dict for {net pins} $over {
    incr npins [dict size $pins]
  }
  puts "eco_wires $label: [llength $setup] setup misses (worst $sw ps at SS),\
        [llength $hold] hold misses (worst $hw ps at FF),\
        $npins pins on [dict size $over] nets over the slew limits\
        ($::slew_limit ps at SS, TT and FF, $::clock_slew_limit ps on registers' clock pins\
        at their worst corner)"
  dict for {net pins} $over {
    dict for {pin slew} $pins {
      puts "eco_wires $label:   $net $pin [format %.1f $slew] ps"
    }
  }
}

report_state before
set targets [over_bounds $slew_bound $clock_bound]
if {[dict size $targets] == 0} {
  puts "eco_wires: no pin over [format %.1f $slew_bound] ps (data) or\
        [format %.1f $clock_bound] ps (registers' clock pins); the routing stays"
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  exit
}

# every instance's master, place and nets before the edits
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
set fill_masters $::env(FILL_CELLS)
proc is_filler {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

global_route -start_incremental
set cells_before [snapshot $block]
set touched_nets {}
set new_cells {}
set spots {}
set count 0

dict for {net_name pins} $targets {
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_wires: net $net_name has [llength $driver] drivers"
  }
  set is_clock [sta::is_clock [pin_of [lindex [dict keys $pins] 0]]]
  set driver_cell [get_cells -of_objects $driver]
  set driver_ref [get_property $driver_cell ref_name]
  lappend touched_nets $net_name
  if {$is_clock} {
    # dummy loads: inverters named clkload* whose output drives nothing
    set removed 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {![string match clkload* [$inst getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        continue
      }
      puts "eco_wires: $net_name, dummy load [$inst getName] ([[$inst getMaster] getName]) removed"
      delete_instance $cell
      incr removed
    }
    if {$removed > 0} {
      continue
    }
    set far {}
    foreach name [dict keys $pins] {
      lappend far [pin_of $name]
    }
    set cell_type $driver_ref
  } else {
    set limit_far [expr {$::slew_limit * $far_pct / 100.0}]
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max_rise] > $limit_far || [get_property $pin slew_max_fall] > $limit_far} {
        lappend far $pin
      }
    }
    set cell_type $data_buffer
  }
  set far_pins $far
  # A cluster of loads gets the buffer in its midst, which takes their
  # input capacitance off the long wire; a few loads get it half way from
  # the driver, where it splits the wire.
  set location [centroid $far_pins]
  if {[llength $far_pins] < 4} {
    lassign [pin_xy $driver] dx dy
    set location [list [expr {([lindex $location 0] + $dx) / 2.0}] [expr {([lindex $location 1] + $dy) / 2.0}]]
  }
  set location [filler_spot $location]
  set name eco_wires_buf$count
  set buffer [insert_buffer -buffer_cell $cell_type -load_pins $far_pins -location $location \
                -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  lappend touched_nets ${name}_net
  lappend new_cells $inst
  lappend spots $location
  puts "eco_wires: $net_name ($driver_ref), $cell_type $name at [format {%.2f %.2f} {*}$location] um for [llength $far_pins] of its loads"
  incr count
}

# room: the fillers within a few rows and sites of each new cell's spot
set removed_fill 0
foreach spot $spots {
  lassign $spot x y
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($x - 4.0) * $dbu)}]
  set x1 [expr {round(($x + 4.0) * $dbu)}]
  set y0 [expr {round(($y - 1.0) * $dbu)}]
  set y1 [expr {round(($y + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
puts "eco_wires: $removed_fill fillers taken out around [llength $spots] spots"

# legalize the new cells around the others
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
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
foreach inst $new_cells {
  set loc [$inst getLocation]
  puts "eco_wires: [$inst getName] placed at [expr {[lindex $loc 0] / double([$block getDbUnitsPerMicron])}]\
        [expr {[lindex $loc 1] / double([$block getDbUnitsPerMicron])}] um"
}

# every cell other than the new ones and the removed dummies and fillers must
# stand where it stood
set cells_after [snapshot $block]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    continue
  }
  set now [dict get $cells_after $name]
  if {[lrange $now 0 2] ne [lrange $state 0 2]} {
    error "eco_wires: $name moved or changed: $state -> $now"
  }
  foreach was [lindex $state 3] is [lindex $now 3] {
    if {$was ne $is} {
      lappend touched_nets {*}[lsearch -all -inline -not -exact [list $was $is] ""]
    }
  }
}
# The router finds no access point on a pin whose wire was laid beside a
# cell that is now new: on this top's first run of the stage it stopped
# with DRT-1231 on the scan enable pin of a skid register beside one of
# the new buffers. The nets of the cells within a micron of a new cell are
# routed again too.
set dbu [$block getDbUnitsPerMicron]
foreach new $new_cells {
  set box [$new getBBox]
  set x0 [expr {[$box xMin] - $dbu}]
  set x1 [expr {[$box xMax] + $dbu}]
  set y0 [expr {[$box yMin] - $dbu}]
  set y1 [expr {[$box yMax] + $dbu}]
  foreach inst [$block getInsts] {
    if {$inst eq $new || [is_filler $inst]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
set touched_nets [lsort -unique $touched_nets]

# routing: the touched nets lose their wires and get new global routes
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_wires: net $name routed again"
}
global_route -end_incremental
# a scratch run may stop here, before detailed routing, and write nothing
if {[info exists ::env(WBA_WIRE_STOP_BEFORE_ROUTE)]} {
  puts "eco_wires: [llength $touched_nets] nets to route; stopped before detailed routing"
  exit
}

source $::env(TOP_FLOW_DIR)/pre_detail_route.tcl
# a scratch run beside other work may route on fewer threads
if {[info exists ::env(WBA_ROUTE_THREADS)]} {
  set_thread_count $::env(WBA_ROUTE_THREADS)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1 \
                  -or_seed 1 -droute_end_iter 64]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# A pin without an access point (DRT-1231) stops the router. Its net then
# loses its wire too and the router runs again, three times at most.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {$attempt > 3 || [llength $found] == 0} {
    error "eco_wires: detailed routing stopped: $message"
  }
  foreach {all inst_name pin_name} $found {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_wires: DRT-1231 names $inst_name, which the database does not hold"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco_wires: DRT-1231 on $inst_name/$pin_name, which has no signal net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_wires: router stopped on $inst_name/$pin_name without an access point;\
          net [$net getName] routed again"
  }
}
if {![design_is_routed]} {
  error "eco_wires: the design has unrouted nets"
}
set report [open $::env(REPORTS_DIR)/${output}_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/${output}_unclean.odb
  error "eco_wires: $markers routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$output.odb
