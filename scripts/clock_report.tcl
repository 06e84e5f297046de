# run by sta, one corner a session, with CLOCK_CORNER, CLOCK_LIBS, the
# netlists and SPEF files of both levels and CLOCK_TABLE, the file that takes
# this corner's table, in the environment.
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc stop {} {
  foreach message $::failures {
    puts "FAIL: $message"
  }
  puts "CLOCK REPORT FAIL ($::corner)"
  exit 1
}

# inputs
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "none"}]
if {$corner ni {slow fast}} {
  fail "CLOCK_CORNER must be slow or fast"
}
foreach name {CLOCK_LIBS CLOCK_TOP_NETLIST CLOCK_LANE_NETLIST CLOCK_TOP_SPEF CLOCK_LANE_SPEF CLOCK_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} {
  stop
}
foreach file [list {*}$::env(CLOCK_LIBS) $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_LANE_NETLIST) \
                $::env(CLOCK_TOP_SPEF) $::env(CLOCK_LANE_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}
if {[llength $failures]} {
  stop
}
file delete $::env(CLOCK_TABLE)
sta::set_thread_count 4

# design
suppress_msg 1212
foreach file $::env(CLOCK_LIBS) {
  read_liberty $file
}
read_verilog $::env(CLOCK_TOP_NETLIST)
read_verilog $::env(CLOCK_LANE_NETLIST)
link_design wba_top

set lanes {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_lane$index]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "wba_lane"} {
    fail "u_lane$index: no wba_lane instance in wba_top"
  }
  lappend lanes u_lane$index
}
if {[llength $failures]} {
  stop
}

# parasitics
read_spef $::env(CLOCK_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(CLOCK_LANE_SPEF)
}

# constraints
# as in the flat timing check: the top's SDC with the clock tree built, the
# lanes' crossings, and the top's SPEF again because the port loads come
# after it.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
unset -nocomplain ::env(WBA_SCAN_FREE) ::env(WBA_VIEWS)
set ::clock_tree_built 1
read_sdc [file join $constraints wba_top.func.sdc]
read_sdc [file join $constraints wba_flat.func.sdc]
read_spef $::env(CLOCK_TOP_SPEF)

# nets across the lane pins, the lanes' clock pins among them, joined from
# both files and read last
source [file join [file dirname [info script]] flat_boundary.tcl]
if {[catch {read_boundary_spef $::env(CLOCK_TOP_SPEF) $::env(CLOCK_LANE_SPEF) $lanes} missing]} {
  fail $missing
  stop
}
if {[llength $missing]} {
  fail "[llength $missing] lane pins with no net in the lane's SPEF"
  stop
}

# clock arrivals
# the latest propagated arrival of each clock's rising edge at a clock pin,
# as a dict of clock and ps. Arrivals from a falling source edge or an ideal
# clock are left out, so such a pin shows as one without an arrival.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc group {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# flop clock pins
sta::worst_slack_cmd max
set times {}
set flop_groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set found [arrivals $pin]
  dict set times $name $found
  if {![dict size $found]} {
    lappend unclocked $name
  } elseif {[dict exists $found core_clk]} {
    dict lappend flop_groups [group $name] $name
  }
}
if {![dict size $times]} {
  fail "no register clock pins"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock arrival: [lrange $unclocked 0 2]"
}

# memory clock pins
# a memory is a register that is no kit cell. Every clock pin of its Liberty
# cell is taken, because all_registers names only the read clock of a
# two-port memory.
set macro_groups {}
set macros {}
foreach cell [all_registers -cells] {
  set ref [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $ref]} {
    continue
  }
  set instance [get_full_name $cell]
  set count 0
  foreach port [get_lib_pins -quiet */$ref/*] {
    if {![get_property $port is_clock]} {
      continue
    }
    incr count
    set name $instance/[get_name $port]
    set found [arrivals [get_pins $name]]
    dict set times $name $found
    if {![dict exists $found core_clk]} {
      fail "memory $instance: no core_clk arrival at [get_name $port]"
    }
    dict lappend macro_groups [group $name] $name
  }
  if {!$count} {
    fail "memory $instance: no clock pin in $ref"
  }
  dict set macros [group $instance] $instance 1
}

# min, max and skew of one clock over a set of clock pins, or empty when a
# pin has no arrival of that clock
proc spread {clock names} {
  set values {}
  foreach name $names {
    if {![dict exists $::times $name $clock]} {
      return {}
    }
    lappend values [dict get $::times $name $clock]
  }
  if {![llength $values]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

# rows
# each row: name, clock, flops, macros, figures and the target.
set rows {}
foreach lane $lanes {
  set index [string range $lane 6 end]
  set ports [get_ports -quiet "phy${index}_data* phy${index}_prim phy${index}_valid"]
  if {![llength $ports]} {
    fail "$lane: no phy$index ports"
    continue
  }

  # capture flops
  # the flops that first sample lane N's PHY inputs, as the flat timing
  # check selects them.
  set flops [get_fanout -from $ports -endpoints_only -only_cells -flat]
  set names {}
  foreach flop $flops {
    if {![string match "$lane/*u_capture.capture_*" [get_full_name $flop]]} {
      fail "$lane: [get_full_name $flop] samples the PHY inputs but is no capture flop"
    }
    lappend names [get_full_name $flop]/CLK
  }
  set figures [spread rx_clk$index $names]
  if {![llength $names]} {
    fail "$lane: no rx capture flops found"
  } elseif {![llength $figures]} {
    fail "$lane: no rx_clk$index arrival at some capture flops"
  } else {
    lappend rows [list $lane rx_clk$index [llength $names] 0 $figures skew]
  }

  # core_clk
  set flop_pins [expr {[dict exists $flop_groups $lane] ? [dict get $flop_groups $lane] : {}}]
  set macro_pins [expr {[dict exists $macro_groups $lane] ? [dict get $macro_groups $lane] : {}}]
  set macro_count [expr {[dict exists $macros $lane] ? [dict size [dict get $macros $lane]] : 0}]
  if {$macro_count != 1 || ![dict exists $macros $lane $lane/u_frame_store.u_sram.u_macro]} {
    fail "$lane: expected the frame store as its one memory on core_clk, found $macro_count"
  }
  if {![llength $flop_pins]} {
    fail "$lane: no core_clk flops"
    continue
  }
  lappend rows [list $lane core_clk [llength $flop_pins] $macro_count [spread core_clk [concat $flop_pins $macro_pins]] insertion]
}

set flop_pins [expr {[dict exists $flop_groups top] ? [dict get $flop_groups top] : {}}]
set macro_pins [expr {[dict exists $macro_groups top] ? [dict get $macro_groups top] : {}}]
set macro_count [expr {[dict exists $macros top] ? [dict size [dict get $macros top]] : 0}]
if {![llength $flop_pins]} {
  fail "top: no core_clk registers"
} else {
  lappend rows [list "top registers" core_clk [llength $flop_pins] 0 [spread core_clk $flop_pins] insertion]
}
if {$macro_count != 21} {
  fail "top: expected 21 memories on core_clk, found $macro_count"
} else {
  lappend rows [list "top memories" core_clk 0 $macro_count [spread core_clk $macro_pins] insertion]
}

set all_flops [concat {*}[dict values $flop_groups]]
set all_macros [concat {*}[dict values $macro_groups]]
set macro_count 0
dict for {group instances} $macros {
  incr macro_count [dict size $instances]
}
lappend rows [list "whole block" core_clk [llength $all_flops] $macro_count [spread core_clk [concat $all_flops $all_macros]] block]

# port steps
# the arrival at the first loads of each clock port, which holds the delay of
# the driving cell that the constraints put on the port.
set steps {}
foreach clock [concat core_clk [lmap lane $lanes {string cat rx_clk [string range $lane 6 end]}]] {
  set vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set step {}
  while {[$edges has_next]} {
    set found [arrivals [[$edges next] to_pin]]
    if {[dict exists $found $clock] && ($step eq "" || [dict get $found $clock] > $step)} {
      set step [dict get $found $clock]
    }
  }
  $edges finish
  if {$step eq ""} {
    fail "$clock: no arrival at the port's loads"
  }
  dict set steps $clock $step
}
set rx_steps [lrange [dict values $steps] 1 end]

if {[llength $failures]} {
  stop
}

# table
# the targets hold at SS, so the fast corner's figures are shown only.
set binding [expr {$corner eq "slow"}]
set targets {skew "skew <= 40" insertion "max <= 595" block "max <= 595, skew <= 100"}
if {$binding} {
  set lines [list "SS (slow), function mode. Each row is judged against its target at SS." ""]
  lappend lines [format "%-13s %-9s %6s %6s %8s %8s %8s  %-23s %s" group clock flops macros "min ps" "max ps" "skew ps" target result]
} else {
  set lines [list "FF (fast), function mode. The targets are stated at SS, so these figures are not judged." ""]
  lappend lines [format "%-13s %-9s %6s %6s %8s %8s %8s" group clock flops macros "min ps" "max ps" "skew ps"]
}
set missed 0
foreach row $rows {
  lassign $row name clock flops macro_count figures target
  lassign $figures low high skew
  set line [format "%-13s %-9s %6d %6d %8.1f %8.1f %8.1f" $name $clock $flops $macro_count $low $high $skew]
  if {$binding} {
    switch $target {
      skew {set met [expr {$skew <= 40.0}]}
      insertion {set met [expr {$high <= 595.0}]}
      block {set met [expr {$high <= 595.0 && $skew <= 100.0}]}
    }
    append line [format "  %-23s %s" [dict get $targets $target] [expr {$met ? "PASS" : "FAIL"}]]
    if {!$met} {
      incr missed
    }
  }
  lappend lines $line
}
lappend lines "" [format "Arrival at the clock ports' first loads: core_clk %.1f ps, rx_clk0 to rx_clk7 %.1f to %.1f ps." \
  [dict get $steps core_clk] [tcl::mathfunc::min {*}$rx_steps] [tcl::mathfunc::max {*}$rx_steps]]
if {$binding} {
  lappend lines "" "[expr {[llength $rows] - $missed}] of [llength $rows] rows meet their targets at SS, $missed miss them."
}

set table [join $lines \n]
puts "\n$table\n"
set file [open $::env(CLOCK_TABLE) w]
puts $file $table
close $file
puts "CLOCK REPORT COMPLETE ($corner)"
