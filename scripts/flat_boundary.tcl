# boundary nets
# OpenSTA keeps a net's parasitics under its top-level net, so a net that
# passes a lane pin gets the top SPEF's piece alone: its wire inside the lane
# is lost, and with it the lane's driver or loads. Each such net is joined
# here from both files into one SPEF, read after the others. Coupling
# capacitance is grounded, as read_spef does by default.
proc spef_open {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  return $channel
}

# the header as a dict, with its lines under "lines"; the name map into names
proc spef_prologue {channel names_var} {
  upvar $names_var names
  set header {}
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      break
    }
    lappend lines $line
    if {[regexp {^\*(\S+)\s+(.*)$} $line -> key value]} {
      dict set header $key [string trim $value]
    }
  }
  dict set header lines $lines
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {$line ne ""} {
        break
      }
      continue
    }
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
    set space [string first " " $line]
    set names([string range $line 1 [expr {$space - 1}]]) [string range $line [expr {$space + 1}] end]
  }
  return $header
}

# the next net as {name total conns caps resistors}, each line split into
# words without Tcl's list quoting, since SPEF names carry backslashes
proc spef_next_net {channel} {
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  if {[eof $channel]} {
    return {}
  }
  lassign [regexp -all -inline {\S+} $line] - name total
  set conns {}
  set caps {}
  set resistors {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {$line eq "*END"} {
      break
    }
    switch -glob -- $line {
      {\*CONN*} { set section conn }
      {\*CAP*} { set section cap }
      {\*RES*} { set section res }
      {\*P *} - {\*I *} { lappend conns [regexp -all -inline {\S+} $line] }
      "" {}
      default {
        set words [regexp -all -inline {\S+} $line]
        if {$section eq "cap"} {
          lappend caps [lrange $words 1 end]
        } elseif {$section eq "res"} {
          lappend resistors [lrange $words 1 end]
        }
      }
    }
  }
  return [list $name $total $conns $caps $resistors]
}

proc spef_name {names_var text} {
  upvar $names_var names
  if {[string index $text 0] ne "*"} {
    return $text
  }
  set colon [string first : $text]
  if {$colon < 0} {
    return $names([string range $text 1 end])
  }
  return "$names([string range $text 1 [expr {$colon - 1}]])[string range $text $colon end]"
}

# a node of the joined net: a junction, an inner node of the piece moved up
# by offset, or a pin
proc spef_node {names_var name prefix node_map node offset} {
  upvar $names_var names
  if {[dict exists $node_map $node]} {
    return [dict get $node_map $node]
  }
  if {[string first $prefix $node] == 0} {
    set number [string range $node [string length $prefix] end]
    if {$number >= 1000000} {
      error "SPEF node $node is numbered past the junctions"
    }
    return "$name:[expr {$offset + $number}]"
  }
  return [spef_name names $node]
}

proc write_boundary_spef {top_file lane_file lanes out} {
  # lane nets by the port they reach
  set channel [spef_open $lane_file]
  set lane_header [spef_prologue $channel lane_names]
  set port_nets {}
  while {[llength [set net [spef_next_net $channel]]]} {
    foreach conn [lindex $net 2] {
      if {[lindex $conn 0] eq "*P"} {
        dict set port_nets [lindex $conn 1] $net
      }
    }
  }
  close $channel

  set channel [spef_open $top_file]
  set top_header [spef_prologue $channel top_names]
  foreach key {DIVIDER DELIMITER BUS_DELIMITER T_UNIT C_UNIT R_UNIT} {
    if {![dict exists $top_header $key] || ![dict exists $lane_header $key]
        || [dict get $top_header $key] ne [dict get $lane_header $key]} {
      close $channel
      error "the two SPEF files differ in *$key"
    }
  }
  set lane_index {}
  foreach {index name} [array get top_names] {
    if {$name in $lanes} {
      dict set lane_index $index $name
    }
  }
  puts $out [join [dict get $top_header lines] \n]

  set joined 0
  set missing {}
  while {[llength [set net [spef_next_net $channel]]]} {
    lassign $net raw_name total conns caps resistors
    set splices {}
    foreach conn $conns {
      set node [lindex $conn 1]
      if {[lindex $conn 0] eq "*I" && [regexp {^\*(\d+):(.+)$} $node -> index pin]
          && [dict exists $lane_index $index]} {
        lappend splices [dict get $lane_index $index] $pin $node
      }
    }
    if {![llength $splices]} {
      continue
    }
    set name [spef_name top_names $raw_name]

    # top piece, with each lane pin made a junction
    set node_map {}
    set splice 0
    foreach {lane pin top_node} $splices {
      dict set node_map $top_node "$name:[expr {1000000 * [incr splice]}]"
    }
    set own {}
    set out_conns {}
    foreach conn $conns {
      set node [lindex $conn 1]
      dict set own $node 1
      if {![dict exists $node_map $node]} {
        lappend out_conns [lreplace $conn 1 1 [spef_name top_names $node]]
      }
    }
    set prefix "$raw_name:"
    set out_caps {}
    foreach cap $caps {
      foreach node [lrange $cap 0 end-1] {
        if {[dict exists $own $node] || [string first $prefix $node] == 0} {
          lappend out_caps [list [spef_node top_names $name $prefix $node_map $node 0] [lindex $cap end]]
          break
        }
      }
    }
    set out_resistors {}
    foreach resistor $resistors {
      lassign $resistor from to value
      lappend out_resistors [list [spef_node top_names $name $prefix $node_map $from 0] \
                               [spef_node top_names $name $prefix $node_map $to 0] $value]
    }

    # lane pieces, hung from their junctions
    set splice 0
    foreach {lane pin top_node} $splices {
      set offset [expr {1000000 * [incr splice]}]
      if {![dict exists $port_nets $pin]} {
        lappend missing $lane/$pin
        continue
      }
      lassign [dict get $port_nets $pin] lane_raw lane_total lane_conns lane_caps lane_resistors
      set total [expr {$total + $lane_total}]
      set lane_prefix "$lane_raw:"
      set lane_map [dict create $pin [dict get $node_map $top_node]]
      set lane_own {}
      foreach conn $lane_conns {
        lassign $conn kind node
        dict set lane_own $node 1
        if {$kind eq "*I"} {
          set full "$lane/[spef_name lane_names $node]"
          dict set lane_map $node $full
          lappend out_conns [lreplace $conn 1 1 $full]
        }
      }
      foreach cap $lane_caps {
        foreach node [lrange $cap 0 end-1] {
          if {[dict exists $lane_own $node] || [string first $lane_prefix $node] == 0} {
            lappend out_caps [list [spef_node lane_names $name $lane_prefix $lane_map $node $offset] [lindex $cap end]]
            break
          }
        }
      }
      foreach resistor $lane_resistors {
        lassign $resistor from to value
        lappend out_resistors [list [spef_node lane_names $name $lane_prefix $lane_map $from $offset] \
                                 [spef_node lane_names $name $lane_prefix $lane_map $to $offset] $value]
      }
    }

    puts $out "\n*D_NET $name [format %.6g $total]\n*CONN"
    foreach conn $out_conns {
      puts $out [join $conn]
    }
    puts $out "*CAP"
    set count 0
    foreach cap $out_caps {
      puts $out "[incr count] [join $cap]"
    }
    puts $out "*RES"
    set count 0
    foreach resistor $out_resistors {
      puts $out "[incr count] [join $resistor]"
    }
    puts $out "*END"
    incr joined
  }
  close $channel
  return [list $joined $missing]
}

# reads the joined boundary nets and returns the lane pins that the lane's
# SPEF has no net for
proc read_boundary_spef {top_file lane_file lanes} {
  set channel [file tempfile path flat_boundary.spef]
  if {[catch {write_boundary_spef $top_file $lane_file $lanes $channel} result]} {
    close $channel
    file delete $path
    error "boundary nets: $result"
  }
  close $channel
  lassign $result joined missing
  read_spef $path
  file delete $path
  puts "boundary nets: $joined joined from both SPEF files"
  return $missing
}
