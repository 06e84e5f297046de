# read after wba_top.shift.sdc on the flat design. In shift mode scan_clk
# clocks both sides of every lane, so each lane's crossing bounds are set
# between its own register sets, as in the lane's shift constraints.
set period_core 1250

# lane domains
# the registers behind a lane's clock pin, found by walking the lane's clock
# net through buffers, inverters and clock gates. The walk passes only cells
# with one output, so it stops at the frame store.
proc lane_clock_registers {lane pin} {
  foreach clock_pin [all_registers -clock_pins] {
    set register_pin([get_full_name $clock_pin]) 1
  }
  set found {}
  set nets [get_nets $lane/$pin]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction==input"] {
      if {[info exists register_pin([get_full_name $load])]} {
        lappend found [get_cells -of_objects $load]
        continue
      }
      set outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
      # the tree's dummy loads drive nothing
      if {[llength $outputs] == 1} {
        set net [get_nets -quiet -of_objects $outputs]
        if {[llength $net] == 1 && $net ne "NULL"} {
          lappend next $net
        }
      }
    }
    set nets $next
  }
  return $found
}

# crossings
# each lane's rx_clk and core_clk registers meet only through synchronizers
# and qualified buffer data. In shift mode no scan flop takes those data
# inputs and the synchronizers' first stages are outside the chains, so the
# paths keep the functional bound and have no hold check.
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_registers [lane_clock_registers u_lane$lane rx_clk]
  set core_registers [lane_clock_registers u_lane$lane core_clk]
  set_max_delay -ignore_clock_latency $period_core -from $rx_registers -to $core_registers
  set_false_path -hold -from $rx_registers -to $core_registers
  set_max_delay -ignore_clock_latency $period_core -from $core_registers -to $rx_registers
  set_false_path -hold -from $core_registers -to $rx_registers
}

# test mode
# scan_en is 1 all through shift: both levels hold it there by case analysis
# and the shift simulation ties it high. The flat run frees the port only so
# that OpenSTA passes the clock through the gates, which would leave its
# paths to every SE pin timed against the 6 ns scan port budget, a bound
# that neither level sets. They are cut.
set_false_path -from [get_ports scan_en]
