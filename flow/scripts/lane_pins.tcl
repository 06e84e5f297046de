set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# helpers
proc snap_to_track {layer_name x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set track [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

proc place_edge_pin {name layer_name side x} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set y [expr {$side eq "north" ? [$die yMax] / double($dbu) : 0}]
  place_pin -pin_name $name -layer $layer_name -location [list [snap_to_track $layer_name $x] $y] \
    -pin_size [list $width 0.3] -force_to_die_boundary
}

# ports are spread evenly between two x positions of an edge, taking the
# layers in turn.
proc spread_pins {ports side layers from to} {
  set names {}
  foreach port [get_ports $ports] {
    lappend names [get_full_name $port]
  }
  set step [expr {($to - $from) / double([llength $names])}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_edge_pin $name $layer $side [expr {$from + ($i + 0.5) * $step}]
    incr i
  }
}

# the frame store fills the north-east corner from about 30 um, with no
# horizontal routing over it below M5. Every north port lies west of it, so
# that no net has to cross the memory to reach its logic. The beat bus takes
# the edge west of the centre and the other ports the stretch between the
# centre and the memory, both on M5 and M3.
set centre [expr {$die_width / 2.0}]
set core [$block getCoreArea]
set memory_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set memory_west [expr {[$core xMax] / double($dbu) - $memory_width}]

# north edge
place_edge_pin core_clk M5 north $centre
spread_pins {beat_data[*] beat_mask[*] beat_valid beat_ready beat_first beat_last beat_tag[*] beat_block[*] beat_gcrc[*] beat_gerr} \
  north {M5 M3} 1.5 [expr {$centre - 0.5}]
spread_pins {gctx_req gctx_tag[*] gctx_ack gctx_protect gctx_crc[*] lsts_* lcfg_* core_rst_n scan_mode scan_en scan_in[*] scan_out[*]} \
  north {M5 M3} [expr {$centre + 0.5}] [expr {$memory_west - 0.5}]

# south edge
# rx_clk sits at the centre with the PHY bus split on both sides, next to
# the capture flops.
place_edge_pin rx_clk M5 south $centre
set phy_low {}
set phy_high {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend phy_low "phy_data\[$bit\]"
  lappend phy_high "phy_data\[[expr {$bit + 16}]\]"
}
spread_pins $phy_low south {M5} 4.0 [expr {$centre - 0.5}]
spread_pins [concat $phy_high phy_prim phy_valid rx_rst_n] south {M5} [expr {$centre + 0.5}] [expr {$die_width - 4.0}]
