foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# function mode with the tree built. WBA_VIEWS leaves the clock pins without
# a driving cell, which the model would otherwise count into every arc.
set ::clock_tree_built 1
unset -nocomplain ::env(WBA_SCAN_FREE)
set ::env(WBA_VIEWS) 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_OUT)
