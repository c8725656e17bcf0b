set design asi_corr
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# outline
set target_utilization 0.56
set utilization_tolerance 0.03

# macro keep-outs in um, pin side and free sides
set halo_pin_side 40
set halo_free_side 20

# pins
set central_pins {core_clk rst_n scan_en test_mode scan_in* scan_out* smp_* hyp_*}
set central_pin_offset 350
set corner_pins {res_in_* res_out_* ring_in_* ring_out_*}
set corner_pin_span 250
set pin_layer_north Metal4

# scan
set scan_chains 8
set sync_first_stage {\.stage\[0\]_reg$}

# placement
set place_density_margin 0.08
