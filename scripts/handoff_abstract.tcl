source scripts/handoff_views.tcl

read_db [input_file DATABASE]
write_abstract_lef -bloat_occupied_layers [setting OUT]
