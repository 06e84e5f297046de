# port registers near the mean arrival
# Sign-off holds each register that faces a port within 5% of the period
# (62.5 ps for core_clk) of the mean arrival of all the clock's registers, at
# every corner. The taps are balanced by their groups' mean arrivals, and a
# leaf inside a group can come well before that mean: on the top of make
# signoff at 09dd27d the read engine's be_axis_tdata output registers, on
# leaves of its gated trees, came at 445.2 ps at SS against a mean of
# 525.3 ps (80.1 ps; 96 of 791 port registers over).
#
# The port registers are found as sign-off finds them: the start points of
# paths to the outputs and the end points of paths from the data inputs.
# scan_en and scan_mode are left out, since function mode holds both by case
# analysis, and so are the resets, whose paths are path-delay exceptions.
# The arrival of a register is sign-off's: midway between early and late, at
# the corner named.
#
# The port registers of each clock net that come more than the aim before the
# mean at SS get delay buffers in front of them, taken off that net, one
# stage for each stage delay short, in two rounds. A port register after the
# mean by more than the aim is reported only: the tree can't be made faster
# for it here.

namespace eval ::wba_ports {}

# {full clock pin name {corner ps}} for the clock's registers, as sign-off
# measures them; macros and clock gates are no sinks.
proc ::wba_ports::arrivals {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "wba: no register arrival of $clock"
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner seconds} $corners {
      dict set found [get_full_name $pin] $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

proc ::wba_ports::mean {arrivals corner} {
  set sum 0.0
  dict for {pin corners} $arrivals {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# full names of the clock pins of the registers that face a port, among the
# registers of arrivals
proc ::wba_ports::registers {arrivals} {
  # the instance's name is the pin's without its last /PIN
  set by_instance {}
  foreach pin [dict keys $arrivals] {
    dict set by_instance [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en scan_mode} || [string match *rst_n* $name]} {
      continue
    }
    lappend inputs $port
  }
  set found {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $by_instance $instance]} {
      dict set found [dict get $by_instance $instance] input
    }
  }
  set from_inputs [dict size $found]
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set found $name output
    }
  }
  puts "wba: [dict size $found] port registers, $from_inputs of them behind the inputs"
  return [dict keys $found]
}

# port skew at each corner: the worst distance from the mean, and how many
# registers lie more than bar from it
proc ::wba_ports::report {clock ports bar label} {
  set arrivals [arrivals $clock]
  foreach corner [dict keys [dict get $arrivals [lindex $ports 0]]] {
    set mean [mean $arrivals $corner]
    set early 1e9
    set late -1e9
    set over 0
    foreach pin $ports {
      set time [dict get $arrivals $pin $corner]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
      if {abs($time - $mean) > $bar} {
        incr over
      }
    }
    puts [format "wba: %s port registers at %s: %.1f to %.1f ps against a mean of %.1f ps (worst %.1f ps off), %d of %d more than %.1f ps off" \
            $label $corner $early $late $mean [expr {max($mean - $early, $late - $mean)}] $over [llength $ports] $bar]
  }
}

proc ::wba_ports::balance {clock ports corner aim stage_delay delay_cell} {
  set count 0
  for {set round 1} {$round <= 2} {incr round} {
    set arrivals [arrivals $clock]
    set mean [mean $arrivals $corner]
    set groups {}
    set late 0
    foreach pin $ports {
      set time [dict get $arrivals $pin $corner]
      if {$time < $mean - $aim} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      } elseif {$time > $mean + $aim} {
        incr late
      }
    }
    if {$late} {
      puts [format "wba: %d port registers more than %.1f ps after the mean of %.1f ps at %s" $late $aim $mean $corner]
    }
    dict for {net pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [dict get $arrivals $pin $corner]}]
      }
      set arrival [expr {$sum / [llength $pins]}]
      set stages [expr {max(1, round(($mean - $arrival) / $stage_delay))}]
      set loads [get_pins $pins]
      set location [centroid $loads]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set loads [clock_buffer clk_core_port_delay${count}_${round}_$stage $delay_cell $loads $location]
      }
      puts [format "wba: %d port registers on %s at %.1f ps, %d delay stages" [llength $pins] $net $arrival $stages]
      incr count
    }
    if {[dict size $groups] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $count
}
