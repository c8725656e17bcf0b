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
    # Mean early and late arrival at the registers from the clock pin, SRAM clock pins left out, as
    # the port budgets count the partition's clock: the top balances its tree and holds the outputs'
    # budgets to it (flow/top/partition_clock.tcl).
    sta::worst_slack_cmd max
    set sums {early 0.0 late 0.0}
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        foreach {kind property} {early arrival_min_rise late arrival_max_rise} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} { fail "no core_clk arrival at [get_full_name $pin]" }
            dict set sums $kind [expr {[dict get $sums $kind] + $value}]
        }
        incr count
    }
    if {!$count} { fail "no core_clk register" }
    set file [open $views/${design}_$corner.clock w]
    puts $file "# mean core_clk arrival at the registers of $design from its clock pin at $corner, ns; written by flow/corr/views.tcl"
    puts $file "registers $count"
    foreach kind {early late} { puts $file [format "%s %.4f" $kind [expr {[dict get $sums $kind] / $count}]] }
    close $file
    if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$design.lef }
}

# netlist and constraints, once
if {$corner eq "slow"} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    foreach mode {func shift} { file copy -force [file dirname $::env(SDC)]/$design.$mode.sdc $views/$design.$mode.sdc }
}
