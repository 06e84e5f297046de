# Last swaps on the routed top, after the second round (5_6_eco.odb), for
# the two kinds of miss that the swap rounds of flow/scripts/eco.tcl cannot
# reach. Like them, each change is a threshold-voltage swap, which moves no
# wire, so the parasitics extracted for the second round still hold.
#
# - Setup at the capture register. The rounds walk a failing path from its
#   endpoint back to its startpoint and never take the capturing register
#   itself. The top of 09dd27d's flow kept five misses of up to -2.14 ps on
#   the core reset synchronizer's fan-out to the statistics counters, whose
#   data path was SLVT throughout; the counters' own flops were LVT. A
#   faster capture flop has a shorter setup time. Each swap is kept only if
#   every data pin and output of the flop keeps WBA_ECO_HOLD_MARGIN ps of
#   hold slack at FF, and undone otherwise.
# - Slew. The rounds do not read slew. The same top kept one scan-input pin
#   at 322.2 ps against 320 ps at SS, driven by an LVT flop over 81 um of
#   wire. Each pin over the limit less WBA_ECO_SLEW_MARGIN percent gets its
#   driver one flavour faster, under the same hold rule.
#
# The stage reports the misses before and after, in its own view (setup at
# SS, hold at FF, slew at SS), and writes 5_7_eco.odb.
set input [expr {[info exists ::env(WBA_ECO_INPUT)] ? $::env(WBA_ECO_INPUT) : "5_6_eco.odb"}]
set spef_stem [expr {[info exists ::env(WBA_ECO_SPEF)] ? $::env(WBA_ECO_SPEF) : "5_6_eco"}]
set output [expr {[info exists ::env(WBA_ECO_OUTPUT)] ? $::env(WBA_ECO_OUTPUT) : "5_7_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$spef_stem.spef
if {![file exists $spef]} {
  error "eco_final: no parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set hold_margin [expr {[info exists ::env(WBA_ECO_HOLD_MARGIN)] ? $::env(WBA_ECO_HOLD_MARGIN) : 5.0}]
set setup_margin [expr {[info exists ::env(WBA_ECO_SETUP_MARGIN)] ? $::env(WBA_ECO_SETUP_MARGIN) : 0.0}]
set slew_limit [expr {[info exists ::env(WBA_SLEW_LIMIT)] ? $::env(WBA_SLEW_LIMIT) : 320.0}]
set slew_margin [expr {[info exists ::env(WBA_ECO_SLEW_MARGIN)] ? $::env(WBA_ECO_SLEW_MARGIN) : 5.0}]
set slew_target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]

proc setup_misses {margin} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
}
proc hold_misses {} {
  return [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
}

# Pins whose slew at SS is over a bound, read from the timer's own slew
# check with the bound set as the design's limit in this session only (in
# the libraries' unit, ps). A line of the report that is neither a header
# nor a pin row stops the stage.
proc slew_pins {bound_ps} {
  set_max_transition $bound_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set_max_transition $::slew_limit [current_design]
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
    error "eco_final: slew report line not understood: $line"
  }
  return $pins
}

proc report_state {label} {
  set ends [setup_misses 0]
  set setup_worst [expr {[llength $ends] ? [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
  set setup_count [llength $ends]
  set ends [hold_misses]
  set hold_worst [expr {[llength $ends] ? [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
  set hold_count [llength $ends]
  set slews [slew_pins $::slew_limit]
  set slew_worst "none"
  foreach item $slews {
    if {$slew_worst eq "none" || [lindex $item 1] > $slew_worst} {
      set slew_worst [lindex $item 1]
    }
  }
  puts "eco_final $label: $setup_count setup misses (worst $setup_worst ps at SS),\
        $hold_count hold misses (worst $hold_worst ps at FF),\
        [llength $slews] pins over $::slew_limit ps of slew at SS (worst $slew_worst ps)"
}

# the flavour one step faster, empty at SLVT
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {SL "" L SL R L} $vt]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# the worst hold slack at the data inputs and outputs of a cell, in ps
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack * 1e12 < $worst} {
      set worst [expr {$slack * 1e12}]
    }
  }
  return $worst
}

# one flavour faster, kept only if the cell's hold slack stays above the
# margin; returns 1 when the swap is kept
proc try_faster {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {[[$db_inst getMaster] isBlock]} {
    return 0
  }
  set target [faster $master]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst $target
  if {[hold_slack $inst] < $::hold_margin} {
    replace_cell $inst $master
    puts "eco_final: [get_full_name $inst] $master to $target undone for hold"
    return 0
  }
  puts "eco_final: [get_full_name $inst] $master to $target"
  return 1
}

report_state before
set swaps 0

# setup at the capture register
set registers {}
foreach path_end [setup_misses $setup_margin] {
  set pin [lindex [[$path_end path] pins] 0]
  if {![$pin is_top_level_port]} {
    lappend registers [get_full_name [$pin instance]]
  }
}
foreach name [lsort -unique $registers] {
  incr swaps [try_faster [get_cells $name]]
}

# slew, up to three flavours up a driver
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach item [slew_pins $slew_target] {
    set pin [get_pins -quiet [lindex $item 0]]
    if {$pin eq ""} {
      # a port: an output port's net is driven by a cell, an input port's
      # slew is the constraints' own
      set port [get_ports -quiet [lindex $item 0]]
      if {$port eq ""} {
        error "eco_final: slew pin [lindex $item 0] not found"
      }
      set net [get_nets -quiet -of_objects $port]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  set round_swaps 0
  foreach name [lsort -unique $drivers] {
    incr round_swaps [try_faster [get_cells $name]]
  }
  incr swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "eco_final: $swaps swaps"
report_state after

# the swapped cells keep their supply connections
global_connect
orfs_write_db $::env(RESULTS_DIR)/$output.odb
