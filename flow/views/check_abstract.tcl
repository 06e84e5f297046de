foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design wba_top

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc report_abstract {master pins} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "lef: %s %.3f x %.3f um, %d signal pins" [$master getName] \
          [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
          [llength $pins]]
}

# the lane's abstract and Liberty, as the top's build reads them
set lane_pins [signal_pins [[ord::get_db] findMaster wba_lane]]
report_abstract [[ord::get_db] findMaster wba_lane] $lane_pins
set lanes [get_cells -filter "ref_name == wba_lane" *]
puts "netlist: [llength $lanes] wba_lane instances"
if {[llength $lanes] != 8} {
  error "the top's netlist holds [llength $lanes] lanes"
}
set missing 0
foreach corner {ss tt ff} {
  set cell [get_lib_cells wba_lane_$corner/wba_lane]
  set found 0
  foreach name $lane_pins {
    if {[$cell find_liberty_port $name] eq "NULL"} {
      puts "wba_lane_$corner: no port $name"
      incr missing
    } else {
      incr found
    }
  }
  puts "liberty: wba_lane_$corner, $found of [llength $lane_pins] signal pins"
}
set unlinked 0
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    if {[$pin liberty_port] eq "NULL"} {
      incr unlinked
    }
  }
}
puts "netlist: $unlinked lane pins without a Liberty port"

# The top's abstract is read after the link, so that its master does not
# stand in for the netlist's own top module.
read_lef $::env(VIEW_TOP_LEF)
set top_pins [signal_pins [[ord::get_db] findMaster wba_top]]
report_abstract [[ord::get_db] findMaster wba_top] $top_pins
set ports [llength [get_ports *]]
puts "netlist: wba_top $ports ports"

if {$missing || $unlinked || [llength $top_pins] != $ports} {
  error "the abstracts do not match the netlist"
}
puts "views check: abstracts and lane Liberty"
