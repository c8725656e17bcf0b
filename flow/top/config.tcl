set design asi_top
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# partitions and the spine
set partition_channel 40.0
set spine_halo 24.0
set snapshot_column 120.0
set snapshot_pair_gap 40.0

# macro keep-outs in um, pin side and free sides
set halo_pin_side 30
set halo_free_side 15

# top scan ports at the spine ends, each partition's chains in the spine band beside it, so that no
# scan net runs along a channel: chains 0-7 u_corr_sw, 8-15 u_corr_se, 16-23 u_corr_ne,
# 24-31 u_corr_nw, 32-34 the top's core_clk chains, 35 sample_clk, 36 ring_clk
set scan_ports_west_lower {0 1 2 3 4 5 6 7 35}
set scan_ports_west_upper {24 25 26 27 28 29 30 31}
set scan_ports_east_lower {8 9 10 11 12 13 14 15 32 33 34}
set scan_ports_east_upper {16 17 18 19 20 21 22 23 36}

# placement
set place_density 0.6

# scan: top chains after the partitions' 32, by clock
set scan_chains 5
set scan_first_chain 32
set scan_chains_by_clock {core_clk 3 sample_clk 1 ring_clk 1}
set sync_first_stage {\.stage\[0\]_reg$}
