# run by sta, one mode and corner a session, with FLAT_MODE, FLAT_CORNER,
# FLAT_LIBS and the netlists and SPEF files of both levels in the
# environment. FLAT_SELFTEST plants a fault: 1 delays the clock of one
# capture flop in lane 3, scan the clock of a scan flop in lane 3, wclk the
# write clock of one two-port memory at the top, and parasitics leaves the
# lanes' side of the boundary nets unread.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "FLAT_MODE must be func or shift, FLAT_CORNER slow or fast"
  exit 1
}
sta::set_thread_count 4

# design
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design wba_top

set lanes {}
foreach cell [get_cells u_lane*] {
  if {[get_property $cell ref_name] eq "wba_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  puts "expected 8 wba_lane instances, found [llength $lanes]"
  exit 1
}

# negative tests
# four buffers before the clock pin of one capture flop in lane 3, or eight
# before that of another, whose scan input then misses shift hold, or
# sixteen before one memory's write clock.
set planted_drivers {}
proc delay_clock_pin {clock_pin prefix count} {
  set net [get_nets -of_objects $clock_pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    lappend ::planted_drivers [get_full_name $driver]
  }
  disconnect_pin $net $clock_pin
  set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  for {set index 0} {$index < $count} {incr index} {
    make_instance ${prefix}selftest_delay$index $buffer
    connect_pin $net ${prefix}selftest_delay$index/A
    set net [make_net ${prefix}selftest_delay_net$index]
    connect_pin $net ${prefix}selftest_delay$index/Y
    lappend ::planted_drivers ${prefix}selftest_delay$index/Y
  }
  connect_pin $net $clock_pin
  puts "selftest: [get_full_name $clock_pin] behind $count BUFx2"
}

# memory clock pins
# every clock pin of a memory's Liberty cell, because all_registers names
# only the read clock of a two-port memory.
proc memory_clock_pins {} {
  set pins [dict create]
  foreach cell [all_registers -cells] {
    set ref [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $ref]} {
      continue
    }
    foreach port [get_lib_pins -quiet */$ref/*] {
      if {[get_property $port is_clock]} {
        set name [get_full_name $cell]/[get_name $port]
        dict set pins $name [get_pins $name]
      }
    }
  }
  return [dict values $pins]
}

set selftest [expr {[info exists ::env(FLAT_SELFTEST)] ? $::env(FLAT_SELFTEST) : ""}]
if {$selftest ni {"" 1 scan wclk parasitics}} {
  puts "FLAT_SELFTEST must be 1, scan, wclk or parasitics"
  exit 1
}
set capture_flops [get_cells {u_lane3/u_capture.capture_data*}]
if {$selftest eq "1"} {
  delay_clock_pin [get_pins [get_full_name [lindex $capture_flops 0]]/CLK] u_lane3/ 4
} elseif {$selftest eq "scan"} {
  delay_clock_pin [get_pins [get_full_name [lindex $capture_flops 1]]/CLK] u_lane3/ 8
} elseif {$selftest eq "wclk"} {
  set write_clocks {}
  foreach pin [memory_clock_pins] {
    if {[string match */wclk [get_full_name $pin]]} {
      lappend write_clocks [get_full_name $pin]
    }
  }
  set write_clocks [lsort $write_clocks]
  if {![llength $write_clocks]} {
    puts "selftest: no memory write clock"
    exit 1
  }
  delay_clock_pin [get_pins [lindex $write_clocks 0]] "" 16
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

source [file join [file dirname [info script]] flat_boundary.tcl]

# constraints
# the top's SDC with the clock tree built, then the lanes' own crossings.
# The top's SPEF is read again because its port loads are set after it, and
# the boundary nets after that.
unset -nocomplain ::env(WBA_SCAN_FREE) ::env(WBA_VIEWS)
set ::clock_tree_built 1
read_sdc [file join $constraints wba_top.$mode.sdc]
read_sdc [file join $constraints wba_flat.$mode.sdc]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which leaves every gated register unclocked in shift mode. The run
# frees scan_en there, as the flow does, and the flat constraints cut its
# paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $::env(FLAT_TOP_SPEF)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# boundary nets, read last
if {$selftest ne "parasitics"} {
  if {[catch {read_boundary_spef $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes} missing]} {
    puts $missing
    exit 1
  }
  if {[llength $missing]} {
    fail "[llength $missing] lane pins with no net in the lane's SPEF [lrange $missing 0 2]"
  }
}

# annotation
# every driver of a loaded net must have its whole network, but for the
# nets that a negative test has changed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set partial {}
set bare {}
set list_name bare
set counts 0
foreach line $annotation {
  if {[string match "Found * unannotated drivers." $line]} {
    incr counts
  }
  if {[string match "Found * partially unannotated drivers." $line]} {
    set list_name partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $driver ni $planted_drivers} {
    lappend $list_name $driver
  }
}
set loaded {}
foreach driver $bare {
  set object [get_pins -quiet $driver]
  if {![llength $object]} {
    set object [get_ports -quiet $driver]
  }
  if {![llength $object] || [llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
    lappend loaded $driver
  }
}
if {$counts != 2} {
  fail "no parasitic annotation report"
} elseif {[llength $partial] || [llength $loaded]} {
  fail "[llength $partial] drivers with part of their net annotated, [llength $loaded] loaded ones with none [lrange [concat $partial $loaded] 0 2]"
}

# slack
# worst and total negative slack by the capture clock, over every path group
# that ends at it (its own and the set_max_delay group).
puts [format "\n%-10s %-6s %-6s %-6s %10s %12s %9s" clock mode corner check "worst ps" "total ps" failing]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach {side check} {max setup min hold} {
  foreach clock $clocks {
    set worst {}
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      puts [format "%-10s %-6s %-6s %-6s %10s" $clock $mode $corner $check "no paths"]
      fail "$clock: no $check paths"
      continue
    }
    set total 0.0
    set count 0
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max -1e-15] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    puts [format "%-10s %-6s %-6s %-6s %10.1f %12.1f %9d" $clock $mode $corner $check $worst $total $count]
    if {$worst < 0} {
      fail "$clock $check worst slack [format %.1f $worst] ps at $worst_end"
    }
  }
}

# clock arrival
# the latest rising arrival at each clock pin, which carries the 5% late
# derate. Skew is the spread of those arrivals over a set of pins.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $pins] [llength $times] $low $high [expr {$high - $low}]]
}

# every register and memory clock pin must see a clock edge.
sta::worst_slack_cmd max
set unclocked {}
foreach pin [concat [all_registers -clock_pins] [memory_clock_pins]] {
  if {[arrival $pin] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins without a clock edge [lrange $unclocked 0 2]"
}

# the budgets hold at SS, so the fast corner's figures are shown only.
set binding [expr {$corner eq "slow"}]
if {$mode eq "func"} {
  # capture flops
  # the flops that first sample lane N's PHY inputs, found from the top's
  # phyN ports.
  puts [format "\n%-8s %-8s %6s %10s %10s %9s" lane clock flops "min ps" "max ps" "skew ps"]
  for {set index 0} {$index < 8} {incr index} {
    set lane u_lane$index
    set flops [get_fanout -from [get_ports "phy${index}_data* phy${index}_prim phy${index}_valid"] -endpoints_only -only_cells -flat]
    set clock_pins {}
    foreach flop $flops {
      if {![string match "$lane/*u_capture.capture_*" [get_full_name $flop]]} {
        fail "$lane: [get_full_name $flop] samples the PHY inputs but is no capture flop"
      }
      lappend clock_pins [get_pins [get_full_name $flop]/CLK]
    }
    set figures [spread $clock_pins]
    if {$figures eq "" || [lindex $figures 0] != [lindex $figures 1] || ![llength $flops]} {
      fail "$lane: no rx_clk$index arrival at some capture flops"
      continue
    }
    lassign $figures pins timed low high skew
    puts [format "%-8s %-8s %6d %10.1f %10.1f %9.1f%s" $lane rx_clk$index $pins $low $high $skew \
      [expr {$skew > 40.0 ? "  over 40 ps" : ""}]]
    if {$binding && $skew > 40.0} {
      fail "$lane: rx_clk$index skew [format %.1f $skew] ps at the capture flops"
    }
  }

  # core_clk insertion
  # every flop clock pin on core_clk and every memory clock pin, at the top
  # and in the lanes. Every memory is on core_clk.
  puts [format "\n%-12s %6s %10s %10s %9s" group pins "min ps" "max ps" "skew ps"]
  set all_pins [dict create]
  foreach pin [concat [all_registers -clock core_clk -clock_pins] [memory_clock_pins]] {
    dict set all_pins [get_full_name $pin] $pin
  }
  set all_pins [dict values $all_pins]
  set groups [list top {}]
  foreach lane $lanes {
    dict set groups $lane {}
  }
  foreach pin $all_pins {
    set name [get_full_name $pin]
    set group top
    foreach lane $lanes {
      if {[string match $lane/* $name]} {
        set group $lane
      }
    }
    dict lappend groups $group $pin
  }
  dict set groups all $all_pins
  dict for {group pins} $groups {
    set figures [spread $pins]
    if {$figures eq "" || [lindex $figures 0] != [lindex $figures 1]} {
      fail "core_clk: $group has clock pins without an arrival"
      continue
    }
    lassign $figures count timed low high skew
    puts [format "%-12s %6d %10.1f %10.1f %9.1f" $group $count $low $high $skew]
  }
  set figures [spread $all_pins]
  if {$figures ne "" && $binding} {
    lassign $figures count timed low high skew
    if {$high > 595.0} {
      set latest {}
      foreach pin $all_pins {
        if {[arrival $pin] eq $high} {
          set latest [get_full_name $pin]
        }
      }
      fail "core_clk insertion [format %.1f $high] ps, over 595 ps, at $latest"
    }
    if {$skew > 100.0} {
      fail "core_clk skew [format %.1f $skew] ps, over 100 ps"
    }
  }
}

puts ""
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures]} {
  puts "FLAT FAIL ($mode, $corner)"
  exit 1
}
puts "FLAT PASS ($mode, $corner)"
