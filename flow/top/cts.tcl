set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/checks.tcl
source $here/../common/clock_fanout.tcl
source $here/../common/clock_balance.tcl
source $here/../common/sram_clock.tcl
source $here/budgets.tcl
source $here/partition_clock.tcl

source $here/../common/corners.tcl

read_db $::env(BUILD)/6_htree.odb
read_constraints $::env(SDC)
source $here/../common/rc.tcl
# The H-tree and the non-leaf tree nets are routed on Metal5 and TopMetal1, so their estimate uses
# Metal5 and not the platform's clock wire, which is some 400 times the resistance of the feed.
set_wire_rc -clock -layer Metal5
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# tie and scan enable fanout were repaired in the placement stage (flow/common/fanout.tcl)

# Trees below the H-tree's own tap and below each clock gate, and for the sample and ring clocks.
# Only listed nets get a tree, so the H-tree itself is left as built.
set roots [list htree_own_clk [[[$block findBTerm sample_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend roots [$gated getName] }
}
puts "clock tree roots: [llength $roots]"
set sram_clock_pins [detach_sram_clocks htree_own_clk 6]
clock_tree_synthesis -clk_nets $roots -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
split_clock_fanout 8
set_propagated_clock [all_clocks]
# leaf buffers to their registers and clock slew repair, as in the partition
move_clock_leaves
detailed_placement
repair_clock_slew 0.15
estimate_parasitics -placement
report_cts -out_file $reports/6_cts_tree.rpt

puts [join [top_tree_report] "\n"]

# The top's own core registers spread over 0.74 ns at slow in flat timing (run h2): registers that
# arrive before the partitions' registers get buffer chains (flow/common/clock_balance.tcl), with
# the copies' mean register arrival from the taps and the partition's views stage as the target
# (flow/top/partition_clock.tcl). Later ones stay as they are. The
# SRAM clock pins then join the tree beside their output registers (flow/common/sram_clock.tcl).
balance_clock_tree core_clk htree_own_clk slow 0.05 0.0 sg13g2_buf_2 0.15 0.1 [partition_arrival slow]
attach_sram_clocks $sram_clock_pins
detailed_placement
repair_clock_slew 0.15
estimate_parasitics -placement

# The tree builder cannot see the H-tree or the partitions' trees, so the top's tree is balanced to
# them afterwards: buffers go in at its root, one at a time, until its mean arrival at slow reaches
# the partitions' registers. Buffers, not delay cells, so that the top tracks the partitions across corners.
set tolerance 0.03
set root_box [[$block findInst htree_own] getBBox]
set x [expr {[$root_box xMax] / double([$block getDbUnitsPerMicron])}]
set y [expr {[$root_box yMin] / double([$block getDbUnitsPerMicron])}]
for {set count 0} {$count < 40} {incr count} {
    set short [expr {-[top_tree_offset slow]}]
    if {$short < $tolerance} break
    insert_buffer -buffer_cell sg13g2_buf_4 -net htree_own_clk -location [list [expr {$x + 6 * ($count % 8)}] [expr {$y - 4 * ($count / 8)}]] \
        -buffer_name htree_own_delay$count -net_name htree_own_delay
    estimate_parasitics -placement
}
puts "$count buffers balance the top's tree"
set balance [top_tree_report]
puts [join $balance "\n"]
set file [open $reports/6_cts_balance.txt w]
puts $file "$count buffers at the root of the top's own tree"
puts $file [join $balance "\n"]
close $file
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
hold_partition_reset_budget
estimate_parasitics -placement
puts "after the tree, before repair:"
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners, with the partition's hold margin
# The pass limit bounds the stage's time while the netlist is far from its clock. A design near
# its clock never reaches it.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 1000 -max_utilization 90 -max_buffer_percent 10 -verbose
repair_timing -hold -hold_margin 0.05 -max_utilization 90 -max_buffer_percent 10 -verbose
hold_partition_budgets 0.05 0.05 90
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
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_drv.rpt

write_db $::env(BUILD)/6_cts.odb
