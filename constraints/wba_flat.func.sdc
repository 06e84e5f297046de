# read after wba_top.func.sdc on the flat design, where every lane's own
# constraints are gone. The lane's ports become inner pins, so only its
# crossing bounds remain to add. Its case analysis arrives through the top's
# scan_mode and scan_en, and its derates are the top's.
set period_core [get_property [get_clocks core_clk] period]

# crossings
# rx_clkN reaches lane N only, so its paths to and from core_clk are that
# lane's crossings: two-flop synchronizers, Gray pointers and the elastic
# buffer data that they qualify, bounded as in the lane's own constraints.
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay -ignore_clock_latency $period_core -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $period_core -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
