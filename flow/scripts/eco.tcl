# Timing ECO on the routed database, by threshold-voltage swaps alone.
#
# Each of the kit's cells comes in three flavours (SLVT, LVT and RVT, in
# order of speed) with the same footprint and the same pins, so a swap moves
# no wire, via or pin, and the routing stays as the router left it. Hold
# misses take a slower flavour on their data path, setup misses a faster
# one. A routing ECO was tried first and set aside: in a session of its own
# the router either stalled (191,108 markers half way through its first
# iteration on the lane) or, with every wire rerouted, left corner-spacing
# and via-enclosure errors that it did not report.
#
# Timing is read with parasitics extracted from the routed database, setup
# at the slow corner and hold at the fast one, with the flow's SDC (the
# functional one, scan enable left free, so that shift paths are repaired
# too). A swap for hold is made only where every path through the cell keeps
# WBA_ECO_SETUP_GUARD ps of setup slack, and a swap for setup only where
# every path through it keeps WBA_ECO_HOLD_GUARD ps of hold slack.
#
# The stage runs twice. The first session (WBA_ECO_PHASE = extract) writes
# the routed parasitics and exits without writing the database: extraction
# rewrites wires in memory, and a database written after it lost four M2
# shapes that the GDS then lacked. The second session reads those parasitics
# into the untouched database and makes the swaps.
#
# WBA_ECO_INPUT and WBA_ECO_OUTPUT name the database read and the stem of
# the parasitics and database written, for a second round after a reroute.
set input [expr {[info exists ::env(WBA_ECO_INPUT)] ? $::env(WBA_ECO_INPUT) : "5_3_fillcell.odb"}]
set output [expr {[info exists ::env(WBA_ECO_OUTPUT)] ? $::env(WBA_ECO_OUTPUT) : "5_4_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_1_grt.sdc
set spef $::env(RESULTS_DIR)/$output.spef
if {[info exists ::env(WBA_ECO_PHASE)] && $::env(WBA_ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
set_propagated_clock [all_clocks]

set hold_margin [expr {[info exists ::env(WBA_ECO_HOLD_MARGIN)] ? $::env(WBA_ECO_HOLD_MARGIN) : 5.0}]
set setup_margin [expr {[info exists ::env(WBA_ECO_SETUP_MARGIN)] ? $::env(WBA_ECO_SETUP_MARGIN) : 0.0}]
set setup_guard [expr {[info exists ::env(WBA_ECO_SETUP_GUARD)] ? $::env(WBA_ECO_SETUP_GUARD) : 50.0}]
set hold_guard [expr {[info exists ::env(WBA_ECO_HOLD_GUARD)] ? $::env(WBA_ECO_HOLD_GUARD) : 20.0}]
set rounds [expr {[info exists ::env(WBA_ECO_ROUNDS)] ? $::env(WBA_ECO_ROUNDS) : 12}]

# routed parasitics, one extraction read for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc misses {kind margin} {
  if {$kind eq "hold"} {
    return [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin]
  }
  return [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
}

# Path ends are freed by the next search, so each is read at once.
proc summary {kind} {
  set ends [misses $kind 0]
  set worst "none"
  if {[llength $ends]} {
    set worst [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
  return [list [llength $ends] $worst]
}

proc report_state {label} {
  lassign [summary setup] setup_count setup_worst
  lassign [summary hold] hold_count hold_worst
  puts "eco $label: $setup_count setup misses (worst $setup_worst ps at SS),\
        $hold_count hold misses (worst $hold_worst ps at FF)"
}

# the flavour one step slower or faster, empty at the end of the range
proc flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch -exact $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# the worst slack of the other kind through any output of a cell
proc output_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One round: for each missing endpoint, the first cell on its data path,
# from the endpoint back to the startpoint, that has a flavour to go to and
# keeps its guard on the other check.
proc swap_round {kind margin guard} {
  set direction [expr {$kind eq "hold" ? "slower" : "faster"}]
  set other [expr {$kind eq "hold" ? "setup" : "hold"}]
  set done [dict create]
  set swaps 0
  # the data paths' cells, before any swap changes the timing. A path's
  # pins run back through the launching register into its clock tree; the
  # walk stops at the first clock pin, so that no clock buffer is swapped.
  set paths {}
  foreach path_end [misses $kind $margin] {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[sta::is_clock $pin]} {
        break
      }
      if {![$pin is_top_level_port]} {
        lappend cells [$pin instance]
      }
    }
    lappend paths $cells
  }
  foreach cells $paths {
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[dict exists $done $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock]} {
        continue
      }
      set target [flavour [[$db_inst getMaster] getName] $direction]
      if {$target eq ""} {
        continue
      }
      if {[output_slack $inst $other] < $guard} {
        continue
      }
      replace_cell $inst $target
      dict set done $name 1
      incr swaps
      break
    }
  }
  return $swaps
}

report_state before
set total_hold 0
set total_setup 0
for {set round 1} {$round <= $rounds} {incr round} {
  set setup_swaps [swap_round setup $setup_margin $hold_guard]
  set hold_swaps [swap_round hold $hold_margin $setup_guard]
  incr total_setup $setup_swaps
  incr total_hold $hold_swaps
  puts "eco round $round: $setup_swaps swaps for setup, $hold_swaps for hold"
  if {$setup_swaps == 0 && $hold_swaps == 0} {
    break
  }
}
puts "eco: $total_setup swaps for setup and $total_hold for hold in all"
report_state after

# Two misses that the data-path swaps cannot reach, each mended by one swap
# that is kept only if it leaves no more setup or hold misses, and no worse
# a miss, than before it:
# - a pin over its slew limit at SS: its net's driver takes the faster
#   flavour. In the lane routed from the repaired RTL a BUFx5 drove 43 pins
#   through 163 um of wire, and 17 of them read up to 324.7 ps against
#   320 ps.
# - a hold miss whose data path has no cell with a slower flavour, such as a
#   scan connection from an RVT flop's QN straight to the next flop's SI:
#   the leaf clock buffer of the capturing flop takes the faster flavour, so
#   that the capturing clock comes earlier. The same lane had one such miss,
#   -0.94 ps at FF, whose capturing clock pin hung 18.8 ps behind its leaf.
proc state_key {} {
  lassign [summary setup] setup_count setup_worst
  lassign [summary hold] hold_count hold_worst
  return [list $setup_count $setup_worst $hold_count $hold_worst]
}
proc no_worse {before after} {
  lassign $before sc0 sw0 hc0 hw0
  lassign $after sc1 sw1 hc1 hw1
  if {$sc1 > $sc0 || $hc1 > $hc0} {
    return 0
  }
  foreach {w0 w1} [list $sw0 $sw1 $hw0 $hw1] {
    if {$w1 ne "none" && ($w0 eq "none" || $w1 < $w0)} {
      return 0
    }
  }
  return 1
}
proc try_swap {inst target why} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set before [state_key]
  replace_cell $inst $target
  set after [state_key]
  if {[no_worse $before $after]} {
    puts "eco: [get_full_name $inst] [$master getName] -> $target for $why; kept ($before -> $after)"
    return 1
  }
  replace_cell $inst [$master getName]
  puts "eco: [get_full_name $inst] -> $target for $why; undone ($before -> $after)"
  return 0
}

# the pins over their slew limit at SS, read from the check's report
proc slew_misses {} {
  set report $::env(RESULTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators -corner slow > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  file delete $report
  return [lsort -unique $pins]
}

set slew_swaps 0
set tried [dict create]
foreach name [slew_misses] {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set key [get_full_name $inst]
    if {[dict exists $tried $key]} {
      continue
    }
    dict set tried $key 1
    set target [flavour [get_property $inst ref_name] faster]
    if {$target ne "" && [try_swap $inst $target "the slew at $name"]} {
      incr slew_swaps
    }
  }
}
set left [slew_misses]
puts "eco: $slew_swaps swaps for slew; [llength $left] pins over their slew limit at SS left"

set leaf_swaps 0
set hold_ends {}
foreach path_end [misses hold 0] {
  lappend hold_ends [get_full_name [lindex [[$path_end path] pins] 0]]
}
foreach end_name $hold_ends {
  set flop [[get_pins $end_name] instance]
  set clock_pin {}
  foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set leaf [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {![llength $leaf]} {
    continue
  }
  set inst [$leaf instance]
  if {[dict exists $tried [get_full_name $inst]]} {
    continue
  }
  dict set tried [get_full_name $inst] 1
  set target [flavour [get_property $inst ref_name] faster]
  if {$target ne "" && [try_swap $inst $target "the hold miss at $end_name"]} {
    incr leaf_swaps
  }
}
puts "eco: $leaf_swaps leaf clock buffer swaps for hold"
report_state final

# the swapped cells keep their supply connections
global_connect
orfs_write_db $::env(RESULTS_DIR)/$output.odb
