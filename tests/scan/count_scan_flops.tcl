# counts the scan flops of a database by clock domain, with the stage's SDC
foreach lib $::env(SCAN_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SCAN_DB)
read_sdc $::env(SCAN_SDC)

set block [ord::get_db_block]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    incr total
  }
  if {[regexp {^scan_out_inverter_(\d+)$} [$inst getName] -> bit]} {
    puts "end_inverter $bit"
  }
}
puts "total $total"

foreach clock [all_clocks] {
  set count 0
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "clock [get_name $clock] $count"
}
