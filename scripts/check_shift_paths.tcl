# run by openroad with SHIFT_DB, SHIFT_SDC (its shift-mode constraints) and
# SHIFT_LIBS in the environment. SHIFT_BREAK names a database to write
# instead, a copy with SE of one covered scan flop tied low.
foreach file $::env(SHIFT_LIBS) {
  read_liberty $file
}
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]

# exceptions
# set_false_path is wrapped while the SDC is read, so that every -hold
# exception between two register lists is recorded.
set ::exceptions {}
rename set_false_path ::sdc_set_false_path
proc set_false_path {args} {
  set from {}
  set to {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -from { set from [lindex $args [incr index]] }
      -to { set to [lindex $args [incr index]] }
    }
  }
  if {"-hold" in $args && [llength $from] && [llength $to] &&
      [llength [get_cells -quiet $from]] == [llength $from] &&
      [llength [get_cells -quiet $to]] == [llength $to]} {
    lappend ::exceptions [list $from $to]
  }
  uplevel 1 [linsert $args 0 ::sdc_set_false_path]
}
unset -nocomplain ::env(WBA_SCAN_FREE)
read_sdc $::env(SHIFT_SDC)
rename set_false_path {}
rename ::sdc_set_false_path set_false_path

set failures {}
proc fail {message} {
  lappend ::failures $message
}

if {[llength $::exceptions] == 0} {
  fail "no set_false_path -hold between register lists in [file tail $::env(SHIFT_SDC)]"
}

# the timer's graph gives the combinational arcs, and marks those that the
# shift-mode constants block (an OR input beside scan_mode, say).
sta::worst_slack_cmd max
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc sequential_pin {pin} {
  return [expr {[$pin is_top_level_port] || [info exists ::register([get_full_name [$pin instance]])]}]
}

# the pins that the outputs of some cells reach through enabled
# combinational arcs and where the walk ends: register and port pins, and
# inputs of other cells without an arc onwards (a clock gate's enable, say).
proc reached_pins {cells} {
  set found {}
  set seen {}
  set queue [get_pins -of_objects $cells -filter "direction==output"]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set pin [lindex $queue $head]
    set onwards 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} {
          continue
        }
        incr onwards
        if {[$edge is_disabled_constant]} {
          continue
        }
        set next [$edge to_pin]
        set key [get_full_name $next]
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        if {[$edge role] eq "wire" && [sequential_pin $next]} {
          lappend found $next
        } else {
          lappend queue $next
        }
      }
      $edges finish
    }
    if {!$onwards && [$pin is_load]} {
      lappend found $pin
    }
  }
  return $found
}

# the port that drives a net through buffers only, or nothing
proc buffer_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set driver [get_cells -of_objects $drivers]
    if {![[get_lib_cells -of_objects $driver] is_buffer]} {
      return {}
    }
    set net [get_nets -quiet -of_objects [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]]
    if {$net eq ""} {
      return {}
    }
  }
  return {}
}

proc scan_flop {cell} {
  return [string match SDF* [get_property $cell ref_name]]
}

proc enabled_scan_flop {cell} {
  set name [get_full_name $cell]
  if {![info exists ::enabled($name)]} {
    set enable [get_pins -quiet $name/SE]
    set ::enabled($name) [expr {[scan_flop $cell] && $enable ne "" &&
      [buffer_source [get_nets -quiet -of_objects $enable]] eq "scan_en"}]
  }
  return $::enabled($name)
}

# a non-scan flop may take the crossing's data if whatever it drives ignores
# that data in shift mode, that is the D pins of enabled scan flops only.
proc harmless_fanout {cell} {
  set wrong {}
  foreach pin [reached_pins $cell] {
    if {[$pin is_top_level_port]} {
      lappend wrong "port [get_full_name $pin]"
      continue
    }
    if {[get_property $pin lib_pin_name] ne "D" || ![enabled_scan_flop [$pin instance]]} {
      lappend wrong [get_full_name $pin]
    }
  }
  return $wrong
}

# endpoints
set classes {scan_d 0 plain_d 0 other 0}
set samples {}
set traced {}
set number 0
foreach exception $::exceptions {
  lassign $exception from to
  incr number
  set targets {}
  foreach cell $to {
    dict set targets [get_full_name $cell] 1
  }
  set endpoints {}
  foreach pin [reached_pins $from] {
    if {![$pin is_top_level_port] && [dict exists $targets [get_full_name [$pin instance]]]} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  lappend traced $endpoints
  puts [format "false path %d: %d registers to %d registers, %d endpoints" $number [llength $from] [llength $to] [dict size $endpoints]]

  dict for {name pin} $endpoints {
    set cell [$pin instance]
    set pin_name [get_property $pin lib_pin_name]
    if {[scan_flop $cell]} {
      if {$pin_name eq "D" && [enabled_scan_flop $cell]} {
        dict incr classes scan_d
        lappend samples $cell
      } else {
        dict incr classes other
        fail "$name: pin $pin_name of a scan flop[expr {$pin_name eq {D} ? { whose SE is not scan_en through buffers} : {}}]"
      }
    } elseif {$pin_name eq "D" && [string match DFF* [get_property $cell ref_name]]} {
      set wrong [harmless_fanout $cell]
      if {[llength $wrong]} {
        dict incr classes other
        fail "$name: a non-scan flop that reaches [lrange $wrong 0 2]"
      } else {
        dict incr classes plain_d
      }
    } else {
      dict incr classes other
      fail "$name: pin $pin_name of [get_property $cell ref_name]"
    }
  }
  if {[dict size $endpoints] == 0} {
    fail "false path $number covers no endpoint"
  }
}

# the timer's own endpoints of the same register pairs, with scan_en freed,
# must all be among the traced ones.
unset_case_analysis [get_ports scan_en]
foreach exception $::exceptions endpoints $traced {
  lassign $exception from to
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $name]} {
      fail "$name: a timed endpoint that the trace missed"
    }
  }
}

# negative test
# the copy ties SE of the first covered scan flop to a new tie-low cell.
if {[info exists ::env(SHIFT_BREAK)]} {
  if {![llength $samples]} {
    puts "no covered scan flop to break"
    exit 1
  }
  set victim [sta::sta_to_db_inst [lindex $samples 0]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] selftest_tie]
  set net [odb::dbNet_create $block selftest_tie_low]
  [$tie findITerm L] connect $net
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $net
  write_db $::env(SHIFT_BREAK)
  puts "SE of [$victim getName] tied low in $::env(SHIFT_BREAK)"
  exit 0
}

puts ""
puts [format "%-52s %8s" "endpoint class" "count"]
puts [format "%-52s %8d" "scan flop D, SE from scan_en through buffers" [dict get $classes scan_d]]
puts [format "%-52s %8d" "non-scan flop D, drives only such D pins" [dict get $classes plain_d]]
puts [format "%-52s %8d" "any other pin" [dict get $classes other]]
foreach message [lrange $failures 0 19] {
  puts "FAIL: $message"
}
if {[llength $failures] > 20} {
  puts "... [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "PROOF FAIL"
  exit 1
}
puts "PROOF PASS"
