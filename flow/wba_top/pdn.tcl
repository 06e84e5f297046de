source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 straps
# One strap every 4 um, rails alternating, over the lane row and the macro
# row, and every 8 um over the logic band between them. The macro row draws
# four times the mean density, and a lane about 3 W/mm2 by its own estimate.
# pdngen drops a strap closer than about 2.2 um to its neighbour, so 4 um is
# the least pitch. Offsets locate strap centres.
set dense_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend dense_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc over_blocks {y ranges} {
  foreach range $ranges {
    lassign $range low high
    if {$y >= $low - 4.0 && $y <= $high + 4.0} {
      return 1
    }
  }
  return 0
}
set strap_width 1.6
set y [expr {$core_bottom + 3.0}]
set rail VDD
while {$y + $strap_width / 2.0 < $core_top} {
  add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch 16.0 -number_of_straps 1 \
    -offset [expr {$y - $core_bottom}] -nets $rail
  set rail [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  set y [expr {$y + ([over_blocks [expr {$y + 4.0}] $dense_rows] ? 4.0 : 8.0)}]
}

# M9 straps
# Four straps of each rail run under every pad column, 2.4 and 7.2 um each
# side of its centre, so that the pads land on their own rail over their
# whole width. With two straps at 4 um, the second routed top's sign-off read
# 3.05% of drop on VDD at the west end of the macro row, 17 mV of it at the
# link memories' own pins.
foreach rail {VDD VSS} {
  foreach column [bump_columns $rail] {
    foreach side {-7.2 -2.4 2.4 7.2} {
      set x [expr {$column + $side}]
      if {$x - $strap_width / 2.0 > $core_left && $x + $strap_width / 2.0 < $core_right} {
        add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch 40.0 -number_of_straps 1 \
          -offset [expr {$x - $core_left}] -nets $rail
      }
    }
  }
}

# Vias above M6 need wider cut pitches than pdngen's default arrays, or the
# cut spacing rules of V6 and V8 fail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their supply pins are M4 straps. The core grid's M5 straps, one pair every
# 5.4 um, cross a link memory (8.36 um wide) only once or twice a rail, and
# the first routed top's sign-off found its worst drop at those memories
# (3.59% on VSS, 25.1 mV at the bank 0 link memory, against 4.4 mV in the
# logic band). Each memory therefore gets M5 straps of its own, one pair
# every 1.08 um, joined to its M4 pins below and to the core's M6 above.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# lanes
# Their supply pins are M5 straps, which the core grid's M6 straps cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells wba_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}
