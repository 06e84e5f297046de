# The port budgets refer to the register nearest the mean clock arrival at
# every corner loaded, so all three are read and the one SDC serves each.
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# the sign-off reading: tree built, scan enable held by the mode, plain
# budgets and drivers on every input
set ::clock_tree_built 1
unset -nocomplain ::env(WBA_SCAN_FREE) ::env(WBA_VIEWS)
read_sdc $::env(VIEW_SDC)

# write_sdc states no units, so the file opens with those of its values,
# which a reader with other library units is then warned of.
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp $::env(VIEW_OUT).body
set body [open $::env(VIEW_OUT).body]
set text [read $body]
close $body
set sdc [open $::env(VIEW_OUT) w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
file delete $::env(VIEW_OUT).body
