set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/checks.tcl
source $here/../common/clock_fanout.tcl
source $here/../common/clock_balance.tcl
source $here/../common/sram_clock.tcl

source $here/../common/corners.tcl

read_db $::env(BUILD)/5_place_detail.odb
read_constraints $::env(SDC)
source $here/../common/rc.tcl
set_dont_use $repair_dont_use
set reports $::env(BUILD)/reports
file mkdir $reports

# tie and scan enable fanout were repaired in the placement stage (flow/common/fanout.tcl)

# clock tree from core_clk
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks and the root
# is buffered every 100 um.
repair_clock_inverters
set sram_clock_pins [detach_sram_clocks [[[[ord::get_db_block] findBTerm core_clk] getNet] getName] 3]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets
split_clock_fanout 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/6_cts_tree.rpt

# leaf buffers to their registers and clock slew repair (flow/common/clock_fanout.tcl), then the
# gated and free branches balanced at slow by buffer chains (flow/common/clock_balance.tcl): the
# register arrivals spread over 0.9 ns after the tree builder and 0.18 ns after this, with no
# register clock pin over 0.15 ns of slew at slow on placement parasitics (runs b6, b7). The SRAM
# clock pins then join the tree beside their output registers (flow/common/sram_clock.tcl).
move_clock_leaves
detailed_placement
repair_clock_slew 0.15
balance_clock_tree core_clk [[[[ord::get_db_block] findBTerm core_clk] getNet] getName] slow 0.05 0.0 sg13g2_buf_2 0.15 0.2
attach_sram_clocks $sram_clock_pins
detailed_placement
repair_clock_slew 0.15
estimate_parasitics -placement
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
puts "after the tree, before repair:"
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
# The pass limit bounds the stage's time while the netlist is far from its clock. A design near
# its clock never reaches it.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 1000 -max_utilization 70 -max_buffer_percent 10 -verbose
# A hold margin of 0.03 ns left nothing once extracted, so 0.05 ns is kept for extraction and flat timing.
repair_timing -hold -hold_margin 0.05 -max_utilization 72 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
global_connect

# checks that stop the stage
check_supply_pins
check_constrained

# reports
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/6_cts_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/6_cts_hold_$corner.rpt
}
report_clock_skew > $reports/6_cts_skew.rpt
report_clock_latency > $reports/6_cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_drv.rpt

write_db $::env(BUILD)/6_cts.odb
