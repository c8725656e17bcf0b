set here [file dirname [info script]]
# the top's netlist, parasitics and constraints come from here too, with CONFIG=flow/top/config.tcl
source [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$here/config.tcl"}]
source $here/../common/views.tcl
source $here/../common/checks.tcl
source $here/../common/extract.tcl

read_db $::env(BUILD)/8_final.odb
set views $::env(BUILD)/views
set reports $::env(BUILD)/reports
file mkdir $views $reports

# constraints without driving cells, which write_timing_model would count into every arc
set source [open $::env(SDC)]
set views_sdc $views/$design.views.sdc
set sink [open $views_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match {set_driving_cell*} [string trim $line]]} { puts $sink $line }
}
close $source
close $sink
set ::clock_tree_built 1
read_constraints $views_sdc

extract_corner $corner $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing at this corner from the extracted layout
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/8_final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/8_final_hold_$corner.rpt
report_clock_skew > $reports/8_final_skew_$corner.rpt
puts "final, $corner:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# A level with partitions in it is the chip's top, which needs no timing view or abstract.
if {![info exists ::env(PARTITION_VIEWS)]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$design.lef }
}

# netlist and constraints, once
if {$corner eq "slow"} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    foreach mode {func shift} { file copy -force [file dirname $::env(SDC)]/$design.$mode.sdc $views/$design.$mode.sdc }
}
