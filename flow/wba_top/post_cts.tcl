proc pin_xy {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc loads {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -of_objects $net -filter "direction == input"]
}

# The buffers below a driver, and the clock pins that they and it reach. A
# clock gate is a sink.
proc clock_tree {driver} {
  set buffers {}
  set sinks {}
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    foreach pin [loads $driver] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend buffers $cell
        lappend pending [output_pin $cell]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $buffers $sinks]
}

# Both corners are loaded, and every late arrival here is the slow corner's.
proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc is_gate {pin} {
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc gated_sinks {gate_clock_pin} {
  return [lindex [clock_tree [output_pin [get_cells -of_objects $gate_clock_pin]]] 1]
}

# lane insertion
# The lane's flops sit behind its core_clk pin by the view's clock tree path.
# A placement-stage view has no tree, and its path is the bare net's, so
# WBA_LANE_CLOCK_INSERTION (ps at SS) stands in for it until the routed
# view exists.
if {[info exists ::env(WBA_LANE_CLOCK_INSERTION)]} {
  set lane_insertion $::env(WBA_LANE_CLOCK_INSERTION)
  puts "wba: lane core_clk insertion $lane_insertion ps from WBA_LANE_CLOCK_INSERTION"
} else {
  set view_file $::env(LANE_VIEW_DIR)/wba_lane_slow.lib
  set view [open $view_file]
  set text [read $view]
  close $view
  # The lanes are balanced at the midpoint of their shortest and longest
  # tree paths, so that their flops straddle the top's registers rather than
  # all coming before them.
  if {![regexp {pin\("core_clk"\)(.*?)\n    pin\(} $text -> pin_text]
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_shortest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> lane_longest]} {
    error "no min_clock_tree_path and max_clock_tree_path on core_clk in $view_file"
  }
  set lane_insertion [expr {($lane_shortest + $lane_longest) / 2.0}]
  puts [format "wba: lane core_clk insertion %.1f to %.1f ps from %s, balanced at %.1f ps" \
          $lane_shortest $lane_longest $view_file $lane_insertion]
}

set ::clock_tree_built 1
read_sdc $::env(WBA_SDC)
estimate_parasitics -placement

# one delay stage, as built in the chains
set delay_cell BUFx4f_ASAP7_75t_L
set stage_delays {}
foreach stage [get_cells clk_core_delay*_3] {
  lappend stage_delays [expr {[late [output_pin $stage]] - [late [get_pins -of_objects $stage -filter "direction == input"]]}]
}
set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]

proc group_arrivals {lane_insertion} {
  set arrivals {}
  foreach tap [get_cells clk_core_lane_tap*] {
    set lane_pin [lindex [loads [output_pin $tap]] 0]
    dict set arrivals [get_full_name $tap] [expr {[late $lane_pin] + $lane_insertion}]
  }
  foreach tap [get_cells clk_core_register_tap*] {
    set registers {}
    foreach pin [lindex [clock_tree [output_pin $tap]] 1] {
      if {![is_gate $pin] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
    dict set arrivals [get_full_name $tap] [mean_late $registers]
  }
  foreach buffer [get_cells -quiet clk_core_memory*] {
    dict set arrivals [get_full_name $buffer] [late [lindex [loads [output_pin $buffer]] 0]]
  }
  foreach tap [get_cells clk_core_gate_tap*] {
    set registers {}
    foreach pin [lindex [clock_tree [output_pin $tap]] 1] {
      set registers [concat $registers [gated_sinks $pin]]
    }
    dict set arrivals [get_full_name $tap] [mean_late $registers]
  }
  return $arrivals
}

# wide leaves
# The tree builder gives the trees behind clock gates leaves of up to 20
# sinks spread over 130 um, and the second routed top's sign-off found clock
# slew of up to 73.9 ps at TT (60 allowed) at the far end of such a leaf of
# the read engine's output registers. A leaf net whose sinks span more than
# 50 um (x plus y) is split at the median of its longer side: the leaf
# buffer keeps one half and moves to its centroid, and a copy of it on the
# same input net drives the other half. A buffer below the leaf for each
# half, as first written, added a stage after the balance: on the fourth
# routed top the split leaves' registers came 20 to 26 ps after the rest of
# their tap (flat, SS), the latest at 606.5 ps.
set block [ord::get_db_block]
set split_count 0
foreach net [get_nets -hierarchical clknet_*] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set sinks [loads $driver]
  if {[llength $sinks] < 4} {
    continue
  }
  set leaf 1
  set xs {}
  set ys {}
  foreach pin $sinks {
    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set leaf 0
      break
    }
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf} {
    continue
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y <= 50.0} {
    continue
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ranked {}
  foreach pin $sinks {
    lappend ranked [list [lindex [pin_xy $pin] $axis] $pin]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $ranked 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $ranked $half end] {
    lappend second [lindex $entry 1]
  }
  set leaf_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name clk_split_$split_count
  set copy [odb::dbInst_create $block [$leaf_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach pin $second {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst pins} [list $leaf_inst $first $copy $second] {
    lassign [centroid $pins] x y
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "wba: leaf %s (%d sinks over %.1f by %.1f um) split in two" [get_full_name $net] [llength $sinks] $span_x $span_y]
  incr split_count
}
puts "wba: $split_count wide clock leaves split"
estimate_parasitics -placement

# leaf balance
# Inside one tap's or one clock gate's tree the tree builder's leaves come
# apart: on a scratch top at the tree stage (SS, this step's estimate) the
# read engine's output-register gate had 22 leaves at 511.9 to 603.7 ps, its
# skid gates 24 leaves over 87 ps, and the register taps 37 to 64 ps. The
# gate's level-one nets run up to 85 um to 9 to 12 leaf buffers each, so the
# leaves near the gate come first. The routed top of make signoff at 09dd27d
# had the earliest of those leaves' be_axis_tdata registers 80.1 ps before
# the mean arrival, which fails sign-off's port skew, and its core_clk skew
# was 145.4 ps. Each leaf whose registers come more than half a delay stage
# before the latest leaf of its tree gets delay stages in front of it, in two
# rounds, so that each tree's registers arrive together and the balance of
# the taps below moves them as one. A leaf buffer that drives registers
# alone is delayed at its input; registers on a net that also feeds buffers
# get a delay buffer of their own.
proc tree_leaves {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    set registers {}
    set buffers 0
    foreach pin [loads $driver] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref]} {
        lappend pending [output_pin $cell]
        incr buffers
      } elseif {![string match ICG* $ref] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] > 0} {
      lappend found [list $driver $registers [expr {$buffers == 0}]]
    }
  }
  return $found
}

set leaf_roots {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lappend leaf_roots [get_pins -of_objects $gate -filter "name == GCLK"]
}
foreach tap [get_cells clk_core_register_tap*] {
  lappend leaf_roots [output_pin $tap]
}
set leaf_count 0
set leaf_stages 0
for {set round 1} {$round <= 2} {incr round} {
  foreach root $leaf_roots {
    set leaves [tree_leaves $root]
    if {[llength $leaves] < 2} {
      continue
    }
    set latest -1e9
    set means {}
    foreach leaf $leaves {
      set mean [mean_late [lindex $leaf 1]]
      lappend means $mean
      set latest [expr {max($latest, $mean)}]
    }
    foreach leaf $leaves mean $means {
      lassign $leaf driver registers alone
      set stages [expr {round(($latest - $mean) / $stage_delay)}]
      if {$stages < 1} {
        continue
      }
      set driver_cell [get_cells -of_objects $driver]
      set name clk_core_leaf_delay${leaf_count}_$round
      if {$alone && [string match BUF* [get_property $driver_cell ref_name]]} {
        set input [get_pins -of_objects $driver_cell -filter "direction == input"]
        set location [pin_xy $input]
        set loads $input
      } else {
        set location [centroid $registers]
        set loads $registers
      }
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set loads [clock_buffer ${name}_$stage $delay_cell $loads $location]
      }
      incr leaf_count
      incr leaf_stages $stages
    }
  }
  estimate_parasitics -placement
}
puts "wba: $leaf_count clock leaves delayed by $leaf_stages stages in all"

# balance
# The latest of the lanes' and the registers' mean arrivals is the target. Every tap
# whose registers come earlier, lanes and clock gates included, gets delay
# buffers in front of it, in two rounds. A tap that needs more than eight
# stages points at a wrong lane view or insertion, and stops the step.
set max_stages 8
set arrivals [group_arrivals $lane_insertion]
set target 0.0
dict for {tap arrival} $arrivals {
  if {![string match clk_core_gate_tap* $tap] && ![string match clk_core_memory* $tap]} {
    set target [expr {max($target, $arrival)}]
  }
}

# A gate tap that comes more than a stage after the target moves up the
# trunk, one node at a time. On their pair nodes the read engine's skid
# gates (about 300 registers each, three buffers deep behind the gate) came
# 42 to 47 ps late at the tree stage, and on the root 130 ps early, with the
# root slowed for every other tap.
for {set lift 1} {$lift <= 2} {incr lift} {
  set lifted 0
  dict for {tap arrival} $arrivals {
    if {![string match clk_core_gate_tap* $tap] || $arrival - $target <= $stage_delay} {
      continue
    }
    set node [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $tap/A]] -filter "direction == output"]]
    if {![string match clk_core_pair* [get_name $node]] && ![string match clk_core_half* [get_name $node]]} {
      continue
    }
    set upper_net [[[sta::sta_to_db_inst $node] findITerm A] getNet]
    set tap_input [[sta::sta_to_db_inst [get_cells $tap]] findITerm A]
    $tap_input disconnect
    $tap_input connect $upper_net
    puts [format "wba: %s at %.1f ps moves up from %s" $tap $arrival [get_name $node]]
    incr lifted
  }
  if {!$lifted} {
    break
  }
  estimate_parasitics -placement
  set arrivals [group_arrivals $lane_insertion]
}

for {set round 1} {$round <= 2} {incr round} {
  dict for {tap arrival} $arrivals {
    set stages [expr {round(($target - $arrival) / $stage_delay)}]
    if {$stages > $max_stages} {
      error [format "%s at %.1f ps needs %d delay stages to reach %.1f ps" $tap $arrival $stages $target]
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set tap_input [get_pins $tap/A]
      clock_buffer [string map {clk_core_ clk_core_balance_} $tap]_${round}_$stage $delay_cell $tap_input [pin_xy $tap_input]
    }
    if {$stages > 0} {
      puts [format "wba: %s at %.1f ps, %d delay stages" $tap $arrival $stages]
    }
  }
  estimate_parasitics -placement
  set arrivals [group_arrivals $lane_insertion]
}
puts [format "wba: core_clk target %.1f ps at SS, one delay stage %.1f ps" $target $stage_delay]

# memories
# Each memory clock pin that the common hook took off is driven by a
# BUFx12f of its own from the input net of the nearest leaf buffer of a
# register tap, so it sees about the arrival of the registers around it. The
# buffer sits by the pin, outside the macro, since a memory's clock pin is a
# heavy load at the end of a long wire.
set leaves {}
foreach tap [get_cells clk_core_register_tap*] {
  foreach buffer [lindex [clock_tree [output_pin $tap]] 0] {
    set leaf 1
    foreach pin [loads [output_pin $buffer]] {
      if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $buffer
    }
  }
}
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_index 0
foreach entry $::wba_hung_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $leaves {
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    set leaf_distance [distance [pin_xy $leaf_input] $pin_location]
    if {$leaf_distance < $nearest_distance} {
      set nearest $leaf_input
      set nearest_distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf buffer for $inst_name/$pin_name"
  }
  # A memory is no leaf sink, so it hangs above the leaf balance's delay
  # stages. Hung below them, on the tree of 4dcad99, the memories came at
  # 572.6 to 626.9 ps against a target of 578.6 ps, and none could move up,
  # since their drivers were delay stages.
  while {1} {
    set upper [get_pins -of_objects [get_nets -of_objects $nearest] -filter "direction == output"]
    if {[llength $upper] != 1 || ![string match clk_core_leaf_delay* [get_name [get_cells -of_objects $upper]]]} {
      break
    }
    set nearest [get_pins -of_objects [get_cells -of_objects $upper] -filter "direction == input"]
  }
  set name clk_core_memory$memory_index
  incr memory_index
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[sta::sta_to_db_pin $nearest] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -3000 : 1000}]
  $buffer setLocation [expr {int($pin_x) + $side}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
}
puts "wba: [llength $::wba_hung_clock_pins] memory clock pins hung on register leaf nets"
set ::wba_hung_clock_pins {}
estimate_parasitics -placement

# A memory more than a stage after the target moves one tree level up, at
# most three times. On this outline the nearest leaf nets lie up to 110 um
# from the memories' pins, and the memories came 577 to 619 ps at the tree
# stage. A level up is 40 to 60 ps earlier, so that memories half a stage
# late, moved too, came as early as 527 ps. Hung on the register taps
# themselves and balanced like taps, they slowed the taps' small drivers and
# raised the target by 40 ps.
for {set lift 1} {$lift <= 3} {incr lift} {
  set lifted 0
  foreach buffer [get_cells clk_core_memory*] {
    set arrival [late [lindex [loads [output_pin $buffer]] 0]]
    if {$arrival - $target <= $stage_delay} {
      continue
    }
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets [[$input getNet] getName]] -filter "direction == output"]]
    if {![string match clkbuf_* [get_name $driver]] && ![string match clk_split_* [get_name $driver]]} {
      continue
    }
    set upper_net [[[sta::sta_to_db_inst $driver] findITerm A] getNet]
    $input disconnect
    $input connect $upper_net
    puts [format "wba: %s at %.1f ps moves up from %s" [get_name $buffer] $arrival [get_name $driver]]
    incr lifted
  }
  if {!$lifted} {
    break
  }
  estimate_parasitics -placement
}

# port registers
# Registers that face a port are held near the mean arrival of all the
# core_clk registers (flow/wba_top/port_registers.tcl): those more than
# WBA_PORT_SKEW_AIM ps before it at SS get delay stages of their own.
source $::env(TOP_FLOW_DIR)/port_registers.tcl
set port_bar [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_pins [::wba_ports::registers [::wba_ports::arrivals core_clk]]
::wba_ports::report core_clk $port_pins $port_bar "before the port delays,"
set port_groups [::wba_ports::balance core_clk $port_pins slow $::env(WBA_PORT_SKEW_AIM) $stage_delay $delay_cell]
puts "wba: $port_groups groups of port registers delayed"
::wba_ports::report core_clk $port_pins $port_bar "after the port delays,"

# result
# Every tap should end within one delay stage of the target.
set arrivals [group_arrivals $lane_insertion]
set worst 0.0
dict for {tap arrival} $arrivals {
  puts [format "wba: %-26s %.1f ps" $tap $arrival]
  set worst [expr {max($worst, abs($arrival - $target))}]
}
set macro_arrivals {}
foreach cell [get_cells clk_core_memory*] {
  foreach pin [loads [output_pin $cell]] {
    lappend macro_arrivals [late $pin]
  }
}
puts [format "wba: %d memory clock pins %.1f to %.1f ps" [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
# A miss is reported and left to the skew checks of sign-off and flat
# timing, which judge the built tree.
if {$worst > $stage_delay} {
  puts [format "wba: balance miss, core_clk taps up to %.1f ps off the target of %.1f ps" $worst $target]
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
