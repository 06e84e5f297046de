set period_core 1250
set period_rx 1667

# clocks
create_clock -name core_clk -period $period_core [get_ports core_clk]
create_clock -name rx_clk -period $period_rx [get_ports rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the frame store has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
# functional mode holds the clock gates' test enable and the scan
# multiplexers off. The flow sets WBA_SCAN_FREE to leave scan_en free, so
# that the shift paths get hold repair at the functional clocks.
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

# the lane's timing views are written with WBA_VIEWS set, without drivers on
# the clock pins, since the model would count that driver into every arc.
if {![info exists ::env(WBA_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# phy interface
# The PHY holds data from 200 ps to 750 ps after its rx_clk edge at the
# block's pins. In the top, rx_clk reaches the lane pin through its scan mux
# about 46 ps later than the data, which takes one buffer, so the lane keeps
# its hold budget at 150 ps: at 200 ps flat timing missed hold by 0.4 ps at
# SS on lane 7 (make signoff on a20b5fd's layout).
set phy_inputs [get_ports {phy_data[*] phy_prim phy_valid}]
set_input_delay -clock rx_clk -max 750 $phy_inputs
set_input_delay -clock rx_clk -min 150 $phy_inputs

# core interface
# every port below is launched or captured by a flop on the other side, so
# 60% of the period is outside the lane and 40% inside.
set core_outside [expr {0.6 * $period_core}]
set core_inputs [get_ports {core_rst_n gctx_ack gctx_protect gctx_crc[*] lcfg_enable lcfg_descramble scan_mode scan_en scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {beat_valid beat_data[*] beat_mask[*] beat_tag[*] beat_block[*] beat_first beat_last beat_gcrc[*] beat_gerr gctx_req gctx_tag[*] lsts_frame lsts_crc_err lsts_drop lsts_eb_ovf scan_out[3] scan_out[2] scan_out[1]}]
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $core_outside $core_inputs
# In shift mode these inputs and beat_ready are timed against the mean
# arrival of scan_clk over every register, rx_clk's too, which lies earlier
# than core_clk's mean: the first routed lane missed shift hold by up to
# 10.4 ps at FF there and not in function mode. With scan_en free (the flow's own reading) the
# hold budget is moved by that difference, so that the flow's hold repair
# covers shift mode too. Sign-off reads the plain budget.
set core_min 0
if {[info exists ::env(WBA_SCAN_FREE)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_count [llength [all_registers -clock core_clk]]
  set rx_count [llength [all_registers -clock rx_clk]]
  set core_mean [mean_clock_arrival core_clk fast]
  set rx_mean [mean_clock_arrival rx_clk fast]
  set all_mean [expr {($core_count * $core_mean + $rx_count * $rx_mean) / double($core_count + $rx_count)}]
  set core_min [expr {min(0.0, $all_mean - $core_mean)}]
  puts "wba: core inputs' hold budget moved by $core_min ps for shift mode"
}
set_input_delay {*}$core_arrival -min $core_min $core_inputs
set_output_delay {*}$core_arrival -max $core_outside $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# beat_ready is a grant that the merge drives from a flop for the current
# cycle, and the lane loads its next beat with it in that cycle. Of the
# 1250 ps, 500 ps are outside for the merge flop's clock-to-output and the
# route over the lane row, and 750 ps are inside for the load enable's
# fan-out to the beat registers.
set_input_delay {*}$core_arrival -max 500 [get_ports beat_ready]
set_input_delay {*}$core_arrival -min $core_min [get_ports beat_ready]

# rx chain ports
# scan chain 0 runs on rx_clk, so its ports take the rx_clk budget.
set rx_outside [expr {0.6 * $period_rx}]
set rx_arrival [at_mean_arrival rx_clk]
set_input_delay {*}$rx_arrival -max $rx_outside [get_ports {scan_in[0]}]
set_input_delay {*}$rx_arrival -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_arrival -max $rx_outside [get_ports {scan_out[0]}]
set_output_delay {*}$rx_arrival -min 0 [get_ports {scan_out[0]}]

# crossings
# rx_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer (Gray pointers, toggles, the reset) or is elastic
# buffer data that the synchronized write pointer qualifies. The bound keeps
# the skew between the bits of a Gray pointer, and the data ahead of its
# pointer, under one core_clk period. Hold has no meaning across them.
set_max_delay -ignore_clock_latency $period_core -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period_core -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# rx_rst_n is asserted asynchronously and released through the lane's own
# reset synchronizer on rx_clk, so it has no input delay and is bounded like
# the crossings.
set_max_delay -ignore_clock_latency $period_core -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
