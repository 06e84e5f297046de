set period_scan 10000
set period_core 1250

# clocks
# scan_mode selects scan_clk at all ten clock muxes, so it reaches every
# flop, memory and lane clock pin.
create_clock -name scan_clk -period $period_scan [get_ports scan_clk]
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

# the memories have typical views only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test mode
# shift mode: scan_clk at every clock mux, clock gates open and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# the top's timing views are written with WBA_VIEWS set, without drivers on
# the clock pins, since the model would count that driver into every arc.
if {![info exists ::env(WBA_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_clk]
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
set phy_inputs [get_ports {phy*_data[*] phy*_prim phy*_valid}]
set_input_delay {*}$scan_arrival -max 750 $phy_inputs
set_input_delay {*}$scan_arrival -min 200 $phy_inputs

set port_inputs [get_ports {cmd_valid cmd_abort cmd_tag[*] cmd_length[*] cmd_port cmd_protect xrdy_ready}]
set port_outputs [get_ports {cmd_ready xrdy_valid xrdy_tag[*] xrdy_port xrdy_offset[*] xrdy_length[*]}]
set_input_delay {*}$scan_arrival -max 500 $port_inputs
set_input_delay {*}$scan_arrival -min 0 $port_inputs
set_output_delay {*}$scan_arrival -max 500 $port_outputs
set_output_delay {*}$scan_arrival -min 0 $port_outputs

set be_inputs [get_ports {be_evt_ready be_rd_valid be_rd_tag[*] be_rd_segs[*] be_axis_tready be_cred_valid be_cred_seg[*]}]
set be_outputs [get_ports {be_evt_valid be_evt_tag[*] be_evt_kind[*] be_evt_code[*] be_evt_bytes[*] be_rd_ready be_axis_tvalid be_axis_tdata[*] be_axis_tkeep[*] be_axis_tlast be_axis_tid[*] be_axis_tuser[*] be_cred_ready}]
set_input_delay {*}$scan_arrival -max 625 $be_inputs
set_input_delay {*}$scan_arrival -min 0 $be_inputs
set_output_delay {*}$scan_arrival -max 625 $be_outputs
set_output_delay {*}$scan_arrival -min 0 $be_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$scan_arrival -max 5000 $apb_inputs
set_input_delay {*}$scan_arrival -min 0 $apb_inputs
set_output_delay {*}$scan_arrival -max 5000 $apb_outputs
set_output_delay {*}$scan_arrival -min 0 $apb_outputs

# functional domains
# the registers behind a functional clock port, found by walking its clock
# network through the clock mux, buffers, inverters and clock gates. The
# walk passes only cells with one output, so it stops at memories and lanes.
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

# the apb_clk and core_clk registers still meet only through synchronizers
# and the handshake data they qualify. In shift mode no scan flop takes those
# data inputs and the synchronizers' first stages are outside the chains, so
# the paths keep the functional bound and have no hold check.
# make check-shift-paths proves this on the layout: every endpoint of these
# paths is a scan flop's D pin whose SE follows scan_en through buffers, or
# a synchronizer's first stage that drives only such pins.
set apb_registers [clock_pin_registers apb_clk]
set core_registers [clock_pin_registers core_clk]
set_max_delay -ignore_clock_latency $period_core -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_max_delay -ignore_clock_latency $period_core -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers

# the resets are asserted asynchronously and released through reset
# synchronizers, so they have no input delay and are bounded like the
# crossings.
set async_resets [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay -ignore_clock_latency $period_core -from $async_resets
set_false_path -hold -from $async_resets
