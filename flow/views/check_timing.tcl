foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated
read_sdc $::env(VIEW_SDC)

report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# the design's own models, against the netlist's ports
set ports [get_ports *]
set missing 0
foreach file $::env(VIEW_MODELS) {
  read_liberty $file
  set library [file rootname [file tail $file]]
  set model [get_lib_cells $library/$::env(VIEW_DESIGN)]
  set found 0
  foreach port $ports {
    if {[$model find_liberty_port [get_full_name $port]] eq "NULL"} {
      puts "$library: no port [get_full_name $port]"
      incr missing
    } else {
      incr found
    }
  }
  puts "liberty: $library, $found of [llength $ports] ports"
}
if {$missing} {
  error "the models miss $missing ports"
}
puts "views check: $::env(VIEW_DESIGN) [file tail $::env(VIEW_SDC)]"
