set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/checks.tcl

source $here/../common/corners.tcl

# ROUTE_FROM=7_groute starts again from the global-route checkpoint, with detailed routing
set start [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "6_cts"}]
read_db $::env(BUILD)/$start.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $here/../common/rc.tcl
set_dont_use $repair_dont_use
set reports $::env(BUILD)/reports
file mkdir $reports


if {$start eq "6_cts"} {
    # global route; overflow stops the stage
    global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage 7_groute_before_repair

    # repair on global-route parasitics, with 20% margins: the extracted slews at typical came out
    # up to 12% over the SRAM pins' limits, which are 80% of those at slow (runs b6 and h2)
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_design.rpt

    estimate_parasitics -global_routing
    # The pass limit bounds the stage's time while the netlist is far from its clock. A design near
    # its clock never reaches it.
    # The global route read 0.1 ns more hold slack at fast and 0.4 ns more setup slack at slow than
    # the extracted layout did, so its margins are 0.12 ns for hold and 0.2 ns for setup. Setup is
    # repaired again after the hold buffers, which cost it 0.3 ns in that run.
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 1000 -max_utilization 72 -max_buffer_percent 10 -verbose
    repair_timing -hold -hold_margin 0.12 -max_utilization 74 -max_buffer_percent 10 -verbose
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 1000 -max_utilization 74 -max_buffer_percent 10 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_timing.rpt

    # antennas on the global route
    repair_antennas sg13g2_antennanp -iterations 3
    check_placement -verbose
    global_connect

    estimate_parasitics -global_routing
    report_stage 7_groute
    write_db $::env(BUILD)/7_groute.odb
    if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) eq "1"} { exit 0 }
}

# detailed route to Metal5, with pin access on Metal1
set drc_report $reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(BUILD)/7_maze.log -drc_report_iter_step 10 -verbose 1

# antennas left after routing get diodes and one more routing pass each
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -output_maze $::env(BUILD)/7_maze.log -verbose 1
}

global_connect

# checks that stop the stage
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/7_antennas.rpt]
puts "router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
    write_db $::env(BUILD)/7_route_failed.odb
    fail "$violations router violations and $antennas antenna violations left, see $drc_report"
}
check_supply_pins

report_design_area
write_db $::env(BUILD)/7_route.odb
