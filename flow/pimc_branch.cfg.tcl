set top pimc_branch

# synthesis
set macros {}
set synth_blackboxes {}
set synth_clock_ps 889
set synth_core_clock clk

# floorplan
set core_size {250.0 50.49}
set core_margin 0.54
set max_routing_layer M6
set macro_halo {1.08 1.08}
set pin_layers {horizontal M4 vertical M5}
set pin_edges {
  west {clk_core rst_n sync_in test_mode scan_en scan_in* scan_out* hist_* cfg_*}
  east {rx_in* rx_out*}
}
set pin_spots {clk_core {west middle}}

# power grid, straps exported on M6 for the top's M7
set pdn_pin_layer M6
set pdn_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_connects {}

# placement
set max_fanout 32
set place_density 0.62
set place_routability -routability_driven

# views for the top, from the latest stage
set abstract_source 4_place

# scan
set scan_chain_bits {0 1 2 3}
set scan_keep_off_end {}
