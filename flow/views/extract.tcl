read_db $::env(VIEW_DB)

# The kit's rules hold a single process corner, which the SS, TT and FF
# views share. Rules with more than one would need a SPEF each, so the
# session stops instead of writing the first alone.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel \d+} [read $rules]]
close $rules
if {$models != 1} {
  error "$::env(RCX_RULES) holds $models process corners"
}

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_OUT)
