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

# timing weights only, as in the partition
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# chains by location, each within one clock
set by_clock {}
foreach inst [scan_flops] {
    dict lappend by_clock [clock_port $inst] $inst
}
set index $scan_first_chain
dict for {clock count} $scan_chains_by_clock {
    if {![dict exists $by_clock $clock]} { fail "no scan flops on $clock" }
    set orders [chain_order [dict get $by_clock $clock] $count]
    stitch_chains $orders $index scan_en $sync_first_stage
    incr index $count
}
set unchained [expr {[llength [scan_flops]] - [tcl::mathop::+ {*}[lmap clock [dict keys $scan_chains_by_clock] {llength [dict get $by_clock $clock]}]]}]
if {$unchained} { fail "$unchained scan flops on no planned clock: [dict keys $by_clock]" }

write_db $::env(BUILD)/4_place_global.odb
