# Last swaps on the routed top, after the second round (5_6_eco.odb), for
# the three kinds of miss that the swap rounds of flow/scripts/eco.tcl cannot
# reach. Like them, each change is a threshold-voltage swap, which moves no
# wire, so the parasitics extracted for the second round still hold.
#
# - core_clk skew over the whole block. On the routed top of d340161's flow
#   (5_4_eco, read with its extraction) the top's registers came from
#   490.0 ps at SS, latest arrival, and the lanes' flops up to about
#   587.3 ps (the lanes' pins plus the lane view's longest tree path): about
#   97 ps against 100 ps, with the read engine's gated trees, all on the
#   trunk's second half, earliest. Clock cells whose every sink is early
#   are made slower (see core_clk skew below); first, so that the setup
#   and slew swaps see the clock that stays.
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
# SS, hold at FF, slew at SS; core_clk skew in the estimate above), and
# writes 5_7_eco.odb.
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

# core_clk skew
# The whole block's core_clk skew is judged on the flat design: the latest
# arrival at every flop and memory clock pin, the top's and the lanes'
# together, within 100 ps, and none after 595 ps, at SS. Here the lanes'
# flops are estimated as the latest arrival at each lane's core_clk pin
# plus the lane view's shortest and longest tree paths. When the estimate's
# skew is over WBA_CLOCK_SKEW_AIM ps (the target less a margin for the
# estimate), the clock cells whose every sink comes before the late end
# less the aim, and that reach no lane pin, are made one flavour slower
# (SLVT to LVT, LVT to RVT), the highest such cell of each branch first.
# A swap stays only if the block's late end does not move later and no
# setup or hold miss appears or grows; otherwise it is undone.
set skew_aim [expr {[info exists ::env(WBA_CLOCK_SKEW_AIM)] ? $::env(WBA_CLOCK_SKEW_AIM) : 85.0}]
set lane_view $::env(LANE_VIEW_DIR)/wba_lane_slow.lib
set view [open $lane_view]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\)(.*?)\n    pin\(} $text -> pin_text]
    || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_longest]} {
  error "eco_final: no min_clock_tree_path and max_clock_tree_path on core_clk in $lane_view"
}
puts [format "eco_final: lane core_clk tree paths %.1f to %.1f ps from %s" $lane_shortest $lane_longest $lane_view]

set skew_sinks {}
set skew_lane_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "wba_lane"} {
    continue
  }
  lappend skew_sinks $pin
}
foreach inst [get_cells -filter "ref_name == wba_lane"] {
  lappend skew_lane_pins [get_pins [get_full_name $inst]/core_clk]
}
if {![llength $skew_sinks] || [llength $skew_lane_pins] != 8} {
  error "eco_final: [llength $skew_sinks] core_clk sinks and [llength $skew_lane_pins] lane pins"
}

# {sink late} for the top's sinks, and the block's early and late ends
proc skew_state {} {
  set late {}
  set low 1e9
  set high -1e9
  foreach pin $::skew_sinks {
    set time [get_property $pin arrival_max_rise]
    dict set late [get_full_name $pin] $time
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  foreach pin $::skew_lane_pins {
    set time [get_property $pin arrival_max_rise]
    set low [expr {min($low, $time + $::lane_shortest)}]
    set high [expr {max($high, $time + $::lane_longest)}]
  }
  return [list $late $low $high]
}

proc worst_ps {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# the cell that drives a pin's net, or ""
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects [lindex $driver 0]]
}

# the input of a clock cell that the clock comes through
proc clock_input {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  foreach pin $inputs {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set next $stem[dict get {SL L L R} $vt]
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

set skew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [skew_state] late low high
  puts [format "eco_final: core_clk round %d, block %.1f to %.1f ps at SS in this estimate, skew %.1f ps (aim %.1f)" \
          $round $low $high [expr {$high - $low}] $skew_aim]
  if {$high - $low <= $skew_aim} {
    break
  }
  set early [expr {$high - $skew_aim}]
  # the earliest and latest sink under each clock cell, up the tree from
  # every sink; a cell above a lane pin is never taken
  set parent {}
  set cone_low {}
  set cone_high {}
  set cone_size {}
  dict for {name time} $late {
    set inst [clock_driver [get_pins $name]]
    while {$inst ne ""} {
      set key [get_full_name $inst]
      if {![dict exists $cone_low $key] || $time < [dict get $cone_low $key]} {
        dict set cone_low $key $time
      }
      if {![dict exists $cone_high $key] || $time > [dict get $cone_high $key]} {
        dict set cone_high $key $time
      }
      dict incr cone_size $key
      if {![dict exists $parent $key]} {
        set input [clock_input $inst]
        dict set parent $key [expr {$input eq "" ? "" : [clock_driver $input]}]
      }
      set inst [dict get $parent $key]
    }
  }
  foreach pin $::skew_lane_pins {
    set inst [clock_driver $pin]
    while {$inst ne ""} {
      set key [get_full_name $inst]
      dict set cone_high $key 1e9
      if {![dict exists $parent $key]} {
        set input [clock_input $inst]
        dict set parent $key [expr {$input eq "" ? "" : [clock_driver $input]}]
      }
      set inst [dict get $parent $key]
    }
  }
  set candidates {}
  dict for {key low_time} $cone_low {
    if {$low_time >= $early || [dict get $cone_high $key] > $high - 5.0
        || [slower [get_property [get_cells $key] ref_name]] eq ""} {
      continue
    }
    # the highest such cell of its branch
    set up [dict get $parent $key]
    set higher 0
    while {$up ne ""} {
      set up_key [get_full_name $up]
      if {[dict exists $cone_low $up_key] && [dict get $cone_low $up_key] < $early
          && [dict get $cone_high $up_key] <= $high - 5.0
          && [slower [get_property $up ref_name]] ne ""} {
        set higher 1
        break
      }
      set up [expr {[dict exists $parent $up_key] ? [dict get $parent $up_key] : ""}]
    }
    if {!$higher} {
      lappend candidates [list $key [dict get $cone_size $key]]
    }
  }
  set round_swaps 0
  foreach item [lsort -integer -decreasing -index 1 $candidates] {
    lassign $item key size
    set inst [get_cells $key]
    set master [get_property $inst ref_name]
    set target [slower $master]
    set setup_before [worst_ps max]
    set hold_before [worst_ps min]
    replace_cell $inst $target
    lassign [skew_state] late_after low_after high_after
    set setup_after [worst_ps max]
    set hold_after [worst_ps min]
    if {$high_after > $high + 0.5 || $setup_after < min($setup_before, 0.0)
        || $hold_after < min($hold_before, $hold_margin)} {
      replace_cell $inst $master
      puts [format "eco_final: %s %s to %s undone (%d sinks; late end %.1f ps, setup %.1f, hold %.1f ps)" \
              $key $master $target $size $high_after $setup_after $hold_after]
      continue
    }
    puts [format "eco_final: %s %s to %s (%d sinks; block %.1f to %.1f ps, setup %.1f, hold %.1f ps)" \
            $key $master $target $size $low_after $high_after $setup_after $hold_after]
    incr round_swaps
  }
  incr skew_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
lassign [skew_state] late low high
puts [format "eco_final: %d core_clk swaps; block %.1f to %.1f ps at SS in this estimate, skew %.1f ps" \
        $skew_swaps $low $high [expr {$high - $low}]]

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
