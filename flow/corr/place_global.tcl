set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl
source $here/../common/scan.tcl

read_db $::env(BUILD)/3_pdn.odb
read_constraints $::env(SDC)
source $here/../common/rc.tcl
# buf_1 is left out of repair: on the extracted partition its fanout buffers took about 1 ns each
# on their wires (run b5)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# timing weights only: buffers kept from an early, crowded iteration added 17% of area on the first tries
set density [expr {$target_utilization + $place_density_margin}]
global_placement -density $density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# chains by location once the flops have their places
set orders [chain_order [scan_flops] $scan_chains]
stitch_chains $orders 0 scan_en $sync_first_stage

write_db $::env(BUILD)/4_place_global.odb
