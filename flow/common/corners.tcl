# Physical views and both corners' timing views, for the stages that repair at slow and fast in one
# session (clock tree, routing, ECO). Liberty is read by corner here, not by the one-corner views
# script. The SRAMs' only fast view is at 1.32 V, -55 C. A level with partitions in it sets
# PARTITION_VIEWS to the folder of the partition's abstract and timing views.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams [dict get {
    asi_corr {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
    asi_top {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
} $design]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $kit/lef/$sram.lef }
if {[info exists ::env(PARTITION_VIEWS)]} { read_lef $::env(PARTITION_VIEWS)/asi_corr.lef }

define_corners slow fast
foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach sram $srams { read_liberty -corner $corner $kit/lib/${sram}_$memories.lib }
    if {[info exists ::env(PARTITION_VIEWS)]} { read_liberty -corner $corner $::env(PARTITION_VIEWS)/asi_corr_$corner.lib }
}

# Cells that repair never adds. buf_1 is left out: on the extracted partition its fanout buffers took
# about 1 ns each on their wires (run b5).
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# setup and hold reports at both corners and the worst figures in the log
proc report_stage {stage} {
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::reports/${stage}_setup_$corner.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::reports/${stage}_hold_$corner.rpt
    }
    puts "$stage:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}
