# Last swaps on the routed top, after the second round (5_6_eco.odb), for
# the four kinds of miss that the swap rounds of flow/scripts/eco.tcl cannot
# reach. Like them, each change is a threshold-voltage swap, which moves no
# wire, so the parasitics extracted for the second round still hold.
#
# - core_clk insertion and skew over the whole block. On the routed top of
#   d340161's flow (5_4_eco with its extraction; scratch runs of this stage
#   and of the flat check) the flat check found the top's registers from
#   490.0 ps at SS, latest arrival, with the read engine's gated trees on
#   the trunk's second half earliest, and the lanes' flops up to 600.7 ps,
#   lanes 4 and 5 latest: 110.6 ps of skew and 600.7 ps of insertion,
#   against 100 and 595 ps. The late lanes' own branches are made faster
#   and the early registers' branches slower (see core_clk insertion and
#   skew below); first, so that the setup and slew swaps see the clock that
#   stays.
# - Setup at the capture register. The rounds walk a failing path from its
#   endpoint back to its startpoint and never take the capturing register
#   itself. The top of 09dd27d's flow kept five misses of up to -2.14 ps on
#   the core reset synchronizer's fan-out to the statistics counters, whose
#   data path was SLVT throughout; the counters' own flops were LVT. A
#   faster capture flop has a shorter setup time. Each swap is kept only if
#   every data pin and output of the flop keeps WBA_ECO_HOLD_MARGIN ps of
#   hold slack at FF, and undone otherwise.
# - Setup that no data-path swap mends. The capture register's clock cells,
#   from its leaf up, are made one flavour slower while it misses, under the
#   rule of the clock swaps. On the top of 39fbc1d's RTL (5_7_eco with its
#   extraction, a scratch timing run) four flops of u_merge_pair0's tail
#   register kept -14.7 ps behind an all-SLVT enable chain of 25 buffers;
#   their leaf buffer and its parent made RVT left no setup or hold miss.
# - Slew. The rounds do not read slew. The same top kept one scan-input pin
#   at 322.2 ps against 320 ps at SS, driven by an LVT flop over 81 um of
#   wire. Each pin over the limit less WBA_ECO_SLEW_MARGIN percent gets its
#   driver one flavour faster, under the same hold rule.
#
# A swap session reports the misses before and after, in its own view
# (setup at SS, hold at FF, slew at SS; core_clk skew in the estimate
# above), and writes WBA_ECO_OUTPUT.odb.
#
# Run by the flow, with WBA_ECO_OUTPUT unset, the script is the swap
# session on 5_6_eco.odb with its extraction, and writes 5_7_eco.odb. With
# WBA_ECO_WIRES set to 1 it loads no design and runs four sessions in
# turn, each a new openroad process (extraction must not share a session
# with a database that is written afterwards, see flow/scripts/eco.tcl):
#   1. the swaps on 5_6_eco.odb: 5_7_swaps.odb;
#   2. the wire ECO (flow/wba_top/eco_wires.tcl) for the slew that the
#      swaps cannot mend, the changed nets routed again: 5_7_wires.odb;
#   3. extraction of that database: 5_7_wires.spef;
#   4. the swaps again, on the new wires and their extraction, for what the
#      new routing moved: 5_7_eco.odb.
# The wire ECO is left out by default: on the top of 39fbc1d's RTL its
# detailed routing did not converge (4,582 markers after the first
# iteration, 3,655 after the second, the 860 M1 and some 2,000 M2 spacing
# markers among them not reduced; run record Design repairs after release
# 1.1, section Last swaps and wire ECO on 39fbc1d's top). A session that
# fails stops the stage.
if {![info exists ::env(WBA_ECO_OUTPUT)] && [info exists ::env(WBA_ECO_WIRES)] && $::env(WBA_ECO_WIRES) eq "1"} {
  proc eco_session {script settings} {
    puts "eco_final: session [file tail $script] with $settings"
    foreach {name value} $settings {
      set ::env($name) $value
    }
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
    foreach {name value} $settings {
      unset ::env($name)
    }
  }
  set here [file dirname [file normalize [info script]]]
  eco_session $here/eco_final.tcl {WBA_ECO_INPUT 5_6_eco.odb WBA_ECO_SPEF 5_6_eco WBA_ECO_OUTPUT 5_7_swaps}
  eco_session $here/eco_wires.tcl {WBA_ECO_INPUT 5_7_swaps.odb WBA_ECO_SPEF 5_6_eco WBA_ECO_OUTPUT 5_7_wires}
  file delete $::env(RESULTS_DIR)/5_7_wires.spef
  eco_session $here/../scripts/eco.tcl {WBA_ECO_PHASE extract WBA_ECO_INPUT 5_7_wires.odb WBA_ECO_OUTPUT 5_7_wires}
  if {![file exists $::env(RESULTS_DIR)/5_7_wires.spef]} {
    error "eco_final: no extraction of 5_7_wires.odb"
  }
  eco_session $here/eco_final.tcl {WBA_ECO_INPUT 5_7_wires.odb WBA_ECO_SPEF 5_7_wires WBA_ECO_OUTPUT 5_7_eco}
  exit
}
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

# core_clk insertion and skew
# The block's core_clk is judged on the flat design: the latest arrival at
# every flop and memory clock pin, the top's and the lanes' together, none
# after 595 ps and all within 100 ps, at SS. Here the lanes' flops are
# estimated as the latest arrival at each lane's core_clk pin plus the lane
# view's shortest and longest tree paths, which the view gives without the
# constraints' late derate; WBA_LANE_TREE_DERATE (1.05, the constraints'
# late derate) puts it back. On the routed top of d340161's flow (5_4_eco
# with its extraction, a scratch run of this stage and of the flat check)
# the flat check found the lanes' flops 546.3 to 600.7 ps, 2.3 ps after this
# estimate at the late end, and the top's registers from 490.0 ps, equal to
# it.
# - Insertion. A lane whose flops' estimated late end is over
#   WBA_CLOCK_INSERTION_AIM ps (595 ps less a margin for the estimate) gets
#   the clock cells of its own branch, those above lane pins only, one
#   flavour faster, from its pin up, until it is within the aim.
# - Skew. When the estimate's skew is then over WBA_CLOCK_SKEW_AIM ps (the
#   target less a margin), the clock cells whose every sink comes before
#   the late end less the aim, and that reach no lane pin, are made one
#   flavour slower (SLVT to LVT, LVT to RVT), the highest such cell of each
#   branch first.
# A swap stays only if no setup or hold miss appears or grows, and, for the
# skew, if the block's late end does not move later; otherwise it is undone.
set insertion_aim [expr {[info exists ::env(WBA_CLOCK_INSERTION_AIM)] ? $::env(WBA_CLOCK_INSERTION_AIM) : 588.0}]
set skew_aim [expr {[info exists ::env(WBA_CLOCK_SKEW_AIM)] ? $::env(WBA_CLOCK_SKEW_AIM) : 85.0}]
set lane_derate [expr {[info exists ::env(WBA_LANE_TREE_DERATE)] ? $::env(WBA_LANE_TREE_DERATE) : 1.05}]
set lane_view $::env(LANE_VIEW_DIR)/wba_lane_slow.lib
set view [open $lane_view]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\)(.*?)\n    pin\(} $text -> pin_text]
    || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_longest]} {
  error "eco_final: no min_clock_tree_path and max_clock_tree_path on core_clk in $lane_view"
}
puts [format "eco_final: lane core_clk tree paths %.1f to %.1f ps from %s, %.1f to %.1f ps derated by %.2f" \
        $lane_shortest $lane_longest $lane_view [expr {$lane_shortest * $lane_derate}] \
        [expr {$lane_longest * $lane_derate}] $lane_derate]
set lane_shortest [expr {$lane_shortest * $lane_derate}]
set lane_longest [expr {$lane_longest * $lane_derate}]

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

proc lane_end {pin} {
  return [expr {[get_property $pin arrival_max_rise] + $::lane_longest}]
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

proc clock_parent {inst} {
  set input [clock_input $inst]
  return [expr {$input eq "" ? "" : [clock_driver $input]}]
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

# a clock swap, kept only if no setup or hold miss appears or grows; returns
# 1 when kept
proc clock_swap {inst target label} {
  set master [get_property $inst ref_name]
  set setup_before [worst_ps max]
  set hold_before [worst_ps min]
  replace_cell $inst $target
  set setup_after [worst_ps max]
  set hold_after [worst_ps min]
  if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, $::hold_margin)} {
    replace_cell $inst $master
    puts [format "eco_final: %s %s to %s undone (%s; setup %.1f, hold %.1f ps)" \
            [get_full_name $inst] $master $target $label $setup_after $hold_after]
    return 0
  }
  puts [format "eco_final: %s %s to %s (%s; setup %.1f, hold %.1f ps)" \
          [get_full_name $inst] $master $target $label $setup_after $hold_after]
  return 1
}

# the clock cells above the top's sinks
proc top_clock_cells {} {
  set found {}
  foreach pin $::skew_sinks {
    set inst [clock_driver $pin]
    while {$inst ne ""} {
      set key [get_full_name $inst]
      if {[dict exists $found $key]} {
        break
      }
      dict set found $key 1
      set inst [clock_parent $inst]
    }
  }
  return $found
}

# insertion
set insertion_swaps 0
set above_top [top_clock_cells]
foreach pin $skew_lane_pins {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set inst [clock_driver $pin]
  while {[lane_end $pin] > $insertion_aim && $inst ne ""} {
    set up [clock_parent $inst]
    if {[dict exists $above_top [get_full_name $inst]]} {
      break
    }
    set target [faster [get_property $inst ref_name]]
    if {$target ne ""} {
      incr insertion_swaps [clock_swap $inst $target $lane]
    }
    set inst $up
  }
  puts [format "eco_final: %s flops end at %.1f ps at SS in this estimate (aim %.1f)" $lane [lane_end $pin] $insertion_aim]
}
puts "eco_final: $insertion_swaps core_clk insertion swaps"

# skew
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
        dict set parent $key [clock_parent $inst]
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
        dict set parent $key [clock_parent $inst]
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
    if {![clock_swap $inst [slower $master] "$size sinks"]} {
      continue
    }
    lassign [skew_state] late_after low_after high_after
    if {$high_after > $high + 0.5} {
      replace_cell $inst $master
      puts [format "eco_final: %s back to %s, the block's late end moved to %.1f ps" $key $master $high_after]
      continue
    }
    puts [format "eco_final: block %.1f to %.1f ps" $low_after $high_after]
    incr round_swaps
  }
  incr skew_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
lassign [skew_state] late low high
puts [format "eco_final: %d core_clk skew swaps; block %.1f to %.1f ps at SS in this estimate, skew %.1f ps" \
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

# setup at the capture register's clock
# A miss that no data-path swap mends can take a later capture edge. For
# each register that still misses, the clock cells above its clock pin, from
# its leaf up to WBA_ECO_CAPTURE_LEVELS cells, are made one flavour slower
# in turn while it misses. A cell with a lane pin below it is never taken,
# and each swap stays only if neither the worst setup at SS nor the worst
# hold at FF gets worse than before or than its margin, as the path search
# reads them.
set capture_levels [expr {[info exists ::env(WBA_ECO_CAPTURE_LEVELS)] ? $::env(WBA_ECO_CAPTURE_LEVELS) : 2}]
set lane_branch {}
foreach pin $skew_lane_pins {
  set inst [clock_driver $pin]
  while {$inst ne ""} {
    dict set lane_branch [get_full_name $inst] 1
    set inst [clock_parent $inst]
  }
}
# Worst slacks read from the timer's path search, as report_state reads
# them. In a scratch run of this stage on the top of 39fbc1d's RTL, the
# timer's worst-slack figure (sta::worst_slack_cmd, which clock_swap reads)
# gave -1295.9 ps at this point, where the path search found no miss; the
# cause was not traced.
proc path_worst {kind corner} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}
proc missing_registers {} {
  set names {}
  foreach path_end [setup_misses 0] {
    lappend names [get_full_name [[$path_end pin] instance]]
  }
  return [lsort -unique $names]
}
proc capture_swap {inst target label} {
  set master [get_property $inst ref_name]
  set setup_before [path_worst max slow]
  set hold_before [path_worst min fast]
  replace_cell $inst $target
  set setup_after [path_worst max slow]
  set hold_after [path_worst min fast]
  if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, $::hold_margin)} {
    replace_cell $inst $master
    puts [format "eco_final: %s %s to %s undone (%s; setup %.1f, hold %.1f ps)" \
            [get_full_name $inst] $master $target $label $setup_after $hold_after]
    return 0
  }
  puts [format "eco_final: %s %s to %s (%s; setup %.1f, hold %.1f ps)" \
          [get_full_name $inst] $master $target $label $setup_after $hold_after]
  return 1
}
# the registers' names first: a swap retimes the design, and the timer's
# path ends do not outlive it
set capture_swaps 0
set tried {}
foreach name [missing_registers] {
  set inst [get_cells $name]
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
      break
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set cell [clock_driver $clock_pin]
  for {set level 1} {$level <= $capture_levels && $cell ne ""} {incr level} {
    set key [get_full_name $cell]
    if {[dict exists $lane_branch $key] || [lsearch -exact [missing_registers] $name] < 0} {
      break
    }
    set up [clock_parent $cell]
    if {![dict exists $tried $key]} {
      dict set tried $key 1
      set target [slower [get_property $cell ref_name]]
      if {$target ne ""} {
        incr capture_swaps [capture_swap $cell $target "capture of $name"]
      }
    }
    set cell $up
  }
}
puts "eco_final: $capture_swaps capture clock swaps for setup"
incr swaps $capture_swaps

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
