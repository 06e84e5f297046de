set period_core 1250
set period_rx 1667
set period_apb 10000

# clocks
create_clock -name core_clk -period $period_core [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period $period_rx [get_ports rx_clk$lane]
}
create_clock -name apb_clk -period $period_apb [get_ports apb_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -setup 40 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [all_clocks]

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
# functional mode selects the functional clock at every clock mux and holds
# the scan multiplexers off. The flow sets WBA_SCAN_FREE to leave scan_en
# free, so that the shift paths get hold repair at the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(WBA_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only in test mode at scan_clk, where the shift mode
  # times its setup. Left free here, it would be timed as a core_clk input
  # into all the flops at 800 MHz.
  set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# the top's timing views are written with WBA_VIEWS set, without drivers on
# the clock pins, since the model would count that driver into every arc.
if {![info exists ::env(WBA_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk* apb_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

# shift-mode hold in the flow
# The flow repairs hold in this mode only. In shift mode every register takes
# scan_clk through its domain's clock mux, and the port budgets follow the
# mean arrival of all the top's registers, nearly all of them on core_clk. These
# port groups then lose hold against this mode:
# - the APB outputs, whose registers' clock comes ahead of the core_clk
#   registers' by the difference of the two trees (sign-off of the routed top
#   at b476122: output hold -289 ps at SS, -206 ps at FF in shift mode);
# - the core_clk inputs, whose capture registers sit behind the scan_clk
#   distribution as well, about 400 ps at SS, where the derates of both modes
#   part the early reference from the late capture by some 40 ps more than
#   here (same run: scan_in and be_cred_seg hold -42.8 ps at FF);
# - the APB chain's scan output, for the same reason as the APB outputs;
# - the lanes' rx-chain scan outputs, which in this mode are judged at
#   rx_clk's edge at the pin but in shift mode against the core_clk
#   registers' mean arrival behind the scan_clk distribution (sign-off of
#   the third routed top: scan_out[8] -76.4 ps and four rx-chain outputs up
#   to -74.9 ps at SS).
# With WBA_SCAN_FREE set and the tree built, the flow's hold budgets of these
# groups move by those amounts, so that its hold repair covers shift mode.
# Sign-off reads the plain budgets in both modes.
set apb_output_min 0
set core_input_min 0
set rx_scan_output_min 0
if {[info exists ::env(WBA_SCAN_FREE)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach corner {slow fast} {
    set apb_output_min [expr {min($apb_output_min, [mean_clock_arrival apb_clk $corner] - [mean_clock_arrival core_clk $corner])}]
    set rx_scan_output_min [expr {min($rx_scan_output_min, -[mean_clock_arrival core_clk $corner])}]
  }
  set core_input_min -50
  puts [format "wba: shift-mode hold budgets in the flow: APB outputs %.1f ps, core_clk inputs %.1f ps, rx-chain scan outputs %.1f ps" \
          $apb_output_min $core_input_min $rx_scan_output_min]
}

# phy interfaces
# budget against the pin: data is valid from 750 ps (max) to 200 ps (min)
# after the rx_clk edge.
for {set lane 0} {$lane < 8} {incr lane} {
  set phy_inputs [get_ports "phy${lane}_data\[*\] phy${lane}_prim phy${lane}_valid"]
  set_input_delay -clock rx_clk$lane -max 750 $phy_inputs
  set_input_delay -clock rx_clk$lane -min 200 $phy_inputs
}

# commands and transfer-readies
set_input_delay {*}$core_arrival -max 500 [get_ports {cmd_valid cmd_abort cmd_tag[*] cmd_length[*] cmd_port cmd_protect xrdy_ready}]
set_input_delay {*}$core_arrival -min $core_input_min [get_ports {cmd_valid cmd_abort cmd_tag[*] cmd_length[*] cmd_port cmd_protect xrdy_ready}]
set_output_delay {*}$core_arrival -max 500 [get_ports {cmd_ready xrdy_valid xrdy_tag[*] xrdy_port xrdy_offset[*] xrdy_length[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {cmd_ready xrdy_valid xrdy_tag[*] xrdy_port xrdy_offset[*] xrdy_length[*]}]

# back end
set be_inputs [get_ports {be_evt_ready be_rd_valid be_rd_tag[*] be_rd_segs[*] be_axis_tready be_cred_valid be_cred_seg[*]}]
set be_outputs [get_ports {be_evt_valid be_evt_tag[*] be_evt_kind[*] be_evt_code[*] be_evt_bytes[*] be_rd_ready be_axis_tvalid be_axis_tdata[*] be_axis_tkeep[*] be_axis_tlast be_axis_tid[*] be_axis_tuser[*] be_cred_ready}]
set_input_delay {*}$core_arrival -max 625 $be_inputs
set_input_delay {*}$core_arrival -min $core_input_min $be_inputs
set_output_delay {*}$core_arrival -max 625 $be_outputs
set_output_delay {*}$core_arrival -min 0 $be_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min $apb_output_min $apb_outputs

# test ports
# the scan ports carry no functional data: scan_en is 0 in this mode, so
# every scan flop takes its D input. They are driven and sampled by the chip's
# test controller beside the block, so they are kept constrained here with
# 10% of their chain clock's period outside. Shift mode times them at
# scan_clk with 60%. Bits 7:0 are the top's core_clk chains and bit 8 its
# apb_clk chain. Lane N has bit 9+4N on rx_clkN and bits 10+4N to 12+4N on
# core_clk.
set core_scan_bits {0 1 2 3 4 5 6 7}
for {set lane 0} {$lane < 8} {incr lane} {
  set base [expr {9 + 4 * $lane}]
  lappend core_scan_bits [expr {$base + 1}] [expr {$base + 2}] [expr {$base + 3}]
  set rx_arrival [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx_arrival -max [expr {0.1 * $period_rx}] [get_ports "scan_in\[$base\]"]
  set_input_delay {*}$rx_arrival -min 0 [get_ports "scan_in\[$base\]"]
  set_output_delay {*}$rx_arrival -max [expr {0.1 * $period_rx}] [get_ports "scan_out\[$base\]"]
  set_output_delay {*}$rx_arrival -min $rx_scan_output_min [get_ports "scan_out\[$base\]"]
}
set core_scan_in {}
set core_scan_out {}
foreach bit $core_scan_bits {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_arrival -max [expr {0.1 * $period_core}] [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min $core_input_min [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max [expr {0.1 * $period_core}] [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_arrival -max [expr {0.1 * $period_apb}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max [expr {0.1 * $period_apb}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min $apb_output_min [get_ports {scan_out[8]}]

# scan_mode and scan_en are static in both modes and come from the same test
# controller, 60% outside like the other core_clk inputs.
set core_test_inputs [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_arrival -max [expr {0.6 * $period_core}] $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs

# crossings
# apb_clk and core_clk are asynchronous. Configuration and snapshots cross
# by handshakes on two-flop synchronizers, with the data held stable behind
# them. The bound keeps every bit of a transfer within one core_clk period,
# and hold has no meaning across them. The rx_clk crossings lie inside the
# lanes and are bounded in the lane's own constraints.
set_max_delay -ignore_clock_latency $period_core -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period_core -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# the resets are asserted asynchronously and released through reset
# synchronizers, at the top for core_rst_n and apb_rst_n and in each lane for
# rx_rst_nN, so they have no input delay and are bounded like the crossings.
set async_resets [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay -ignore_clock_latency $period_core -from $async_resets
set_false_path -hold -from $async_resets
