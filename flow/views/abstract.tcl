read_db $::env(VIEW_DB)

# bloated as the abstract that the top's own build reads
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
