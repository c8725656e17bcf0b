set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/checks.tcl
source $here/htree_plan.tcl
source $here/budgets.tcl

source $here/../common/corners.tcl

# ROUTE_FROM=7_groute starts again from the global-route checkpoint, with detailed routing
set start [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "6_cts"}]
read_db $::env(BUILD)/$start.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
hold_partition_reset_budget
source $here/../common/rc.tcl
# Non-leaf clock nets stay on Metal4 and above. Held to Metal5 and TopMetal1, whose tracks the
# straps take over the channels, they overflowed, and the router dropped the double-width rule on
# every clock net (run h2). The H-tree's branches get guides on their own layers before detailed routing.
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal4-$max_routing_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports


if {$start eq "6_cts"} {
    # The partition's abstract has no antenna values, so a diode goes beside each of its inputs, just
    # outside its keep-out ring, and beside each gate that one of its outputs drives.
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    proc add_diode {net x y} {
        set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_diode_$::count"]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr ::count
    }
    set clearance [expr {round(6.0 * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "asi_corr"} continue
        set frame [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y >= [$frame yMax] - $clearance} { set y [expr {[$frame yMax] + $clearance}] }
                if {$y <= [$frame yMin] + $clearance} { set y [expr {[$frame yMin] - $clearance}] }
                if {$x >= [$frame xMax] - $clearance} { set x [expr {[$frame xMax] + $clearance}] }
                if {$x <= [$frame xMin] + $clearance} { set x [expr {[$frame xMin] - $clearance}] }
                add_diode $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                    lassign [$gate getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
    puts "$count diodes at the partitions' pins and the gates that they drive"
    global_connect
    detailed_placement
    check_placement -verbose

    # The channels between the west and east partitions carry the ring, clock and reset feed from
    # the north edge and the scan enable and test mode from the south. The Metal2 derating meant for
    # the cells' pin access left them fewer tracks than nets in run h1. The channels hold only port
    # and repair buffers, so Metal2 is derated there as the layers above it.
    foreach {left right} {sw se nw ne} {
        set west [[$block findInst u_corr_$left] getBBox]
        set east [[$block findInst u_corr_$right] getBBox]
        set channel [lmap value [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]] {expr {$value / double($dbu)}}]
        set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.15
    }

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
    # margins as in the partition, whose global route read hold 0.1 ns and setup 0.4 ns better than extraction
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 1000 -max_utilization 90 -max_buffer_percent 10 -verbose
    repair_timing -hold -hold_margin 0.12 -max_utilization 90 -max_buffer_percent 10 -verbose
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 1000 -max_utilization 90 -max_buffer_percent 10 -verbose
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

# detailed route to TopMetal1; TopMetal2 carries power only
set drc_report $reports/7_route_drc.rpt
htree_guides
detailed_route -output_drc $drc_report -output_maze $::env(BUILD)/7_maze.log -drc_report_iter_step 10 -verbose 1

# antennas left after routing get diodes and one more routing pass each
# Six rounds, not three: in clean run k4 one scan hop of the snapshot output registers
# (u_replay.pins_data[1][5], Metal2 at a ratio of 398 against 200) took one diode a round and still
# failed after the third.
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    htree_guides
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
