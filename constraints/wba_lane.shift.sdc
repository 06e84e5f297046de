set period_scan 10000
set period_core 1250

# clocks
# the top selects scan_clk for both clock pins of the lane in shift mode.
create_clock -name scan_clk -period $period_scan [get_ports {core_clk rx_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the frame store has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
# shift mode: clock gates open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# the lane's timing views are written with WBA_VIEWS set, without drivers on
# the clock pins, since the model would count that driver into every arc.
if {![info exists ::env(WBA_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# scan ports
set scan_outside [expr {0.6 * $period_scan}]
set_input_delay {*}$scan_arrival -max $scan_outside [get_ports {scan_in[*] scan_mode scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*] scan_mode scan_en}]
set_output_delay {*}$scan_arrival -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# functional ports
# they keep their functional windows on scan_clk, so the hold repair done
# for function mode covers them here too.
set phy_inputs [get_ports {phy_data[*] phy_prim phy_valid}]
set_input_delay {*}$scan_arrival -max 750 $phy_inputs
set_input_delay {*}$scan_arrival -min 200 $phy_inputs

set core_outside [expr {0.6 * $period_core}]
set core_inputs [get_ports {core_rst_n beat_ready gctx_ack gctx_protect gctx_crc[*] lcfg_enable lcfg_descramble}]
set core_outputs [get_ports {beat_valid beat_data[*] beat_mask[*] beat_tag[*] beat_block[*] beat_first beat_last beat_gcrc[*] beat_gerr gctx_req gctx_tag[*] lsts_frame lsts_crc_err lsts_drop lsts_eb_ovf}]
set_input_delay {*}$scan_arrival -max $core_outside $core_inputs
set_input_delay {*}$scan_arrival -min 0 $core_inputs
set_output_delay {*}$scan_arrival -max $core_outside $core_outputs
set_output_delay {*}$scan_arrival -min 0 $core_outputs

# functional domains
# the registers behind each clock pin, found by walking its clock network
# through buffers, inverters and clock gates. The walk passes only cells with
# one output, so it stops at the frame store.
proc clock_pin_registers {port} {
  foreach pin [all_registers -clock_pins] {
    set register_pin([get_full_name $pin]) 1
  }
  set found {}
  set nets [get_nets $port]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction==input"] {
      if {[info exists register_pin([get_full_name $pin])]} {
        lappend found [get_cells -of_objects $pin]
        continue
      }
      set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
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

# the rx_clk and core_clk registers still meet only through synchronizers
# and qualified buffer data. In shift mode no scan flop takes those data
# inputs and the synchronizers' first stages are outside the chains, so the
# paths keep the functional bound and have no hold check.
# make check-shift-paths proves this on the layout: every endpoint of these
# paths is a scan flop's D pin whose SE follows scan_en through buffers, or
# a synchronizer's first stage that drives only such pins.
set rx_registers [clock_pin_registers rx_clk]
set core_registers [clock_pin_registers core_clk]
set_max_delay -ignore_clock_latency $period_core -from $rx_registers -to $core_registers
set_false_path -hold -from $rx_registers -to $core_registers
set_max_delay -ignore_clock_latency $period_core -from $core_registers -to $rx_registers
set_false_path -hold -from $core_registers -to $rx_registers

# rx_rst_n is asserted asynchronously and released through the lane's own
# reset synchronizer, so it has no input delay and is bounded like the
# crossings.
set_max_delay -ignore_clock_latency $period_core -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
