# ECO on the routed database: timing repair on the extracted layout at both corners, then
# incremental global and detailed routing of the nets whose pins changed or moved.
# LEVEL names the level (corr or top). Reads 7_route.odb and writes 7_eco.odb, or with ECO_FROM,
# ECO_SPEF and ECO_TO set, a second round from the first one's database.
set here [file dirname [info script]]
source $here/../$::env(LEVEL)/config.tcl
source $here/checks.tcl
source $here/corners.tcl
source $here/extract.tcl
source $here/far_loads.tcl
source $here/clock_balance.tcl
if {$::env(LEVEL) eq "top"} { source $here/../top/partition_clock.tcl }

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set spef_folder [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "eco"}]
set stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
read_db $::env(BUILD)/$from.odb
rename_instance_named_nets
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $here/rc.tcl
if {$::env(LEVEL) eq "top"} { set_routing_layers -signal Metal2-$max_routing_layer -clock Metal4-$max_routing_layer }
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# Nets that the repair changes get placement estimates, the rest keep their extracted parasitics.
# Without an estimate source the changed nets had no wire at all (EST-0027), and the ECO of run b7
# read +0.1 ns on a path that its routed layout missed by 4 ps.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$spef_folder/$corner.spef
}
report_stage ${stage}_before

# A second round changes nothing when the first one's extracted layout meets setup and hold.
if {$from ne "7_route" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts "$stage: the extracted layout of $from meets setup and hold, so it is kept as it is"
    write_db $::env(BUILD)/$stage.odb
    exit
}

# where every instance stands and what every net joins, before the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc instance_state {inst} {
    list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
# A delay ahead of each pin short of hold by the margin on the timing as it stands: a delay cell
# where the pin's setup slack at slow has room for it, else one small buffer.
proc mend_hold {margin} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # every short pin first, since each search and each insertion frees the timer's paths
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set short {}
    foreach entry $pins {
        lassign $entry name slack
        set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
        lappend short [list $name $slack $setup]
    }

    set mended {}
    foreach entry $short {
        lassign $entry name slack setup
        set cell [expr {$setup > 1.5 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        # by the timer's pin, since the database keeps escaped brackets in instance names
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { fail "hold mend: no pin $name" }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} { fail "hold mend: no database pin for $name" }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set index [llength $mended]
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name hold_mend_$index -net_name hold_mend_${index}_net
        lappend mended "$name [format %.3f $slack] $cell"
    }
    return $mended
}

set before_inst [dict create]
foreach inst [$block getInsts] { dict set before_inst [$inst getName] [instance_state $inst] }
set before_net [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_net [$net getName] [net_pins $net]
}

# the top counts its partitions as placed area, so its limit is that of its route stage
set max_utilization [expr {$::env(LEVEL) eq "top" ? 92 : 78}]

# The top's registers to the copies' registers on the extracted layout (flow/top/partition_clock.tcl).
# The trim runs ahead of the incremental global route and takes the wires off the nets that it joins,
# which that route then routes as new: inside it, the router stopped on a joined net whose old wire
# missed a moved pin (GRT-0703, run k6).
if {$::env(LEVEL) eq "top" && $from eq "7_route"} {
    set trim_report [top_tree_report]
    set trimmed [trim_top_tree htree_own_clk 0.05]
    lappend trim_report "[llength $trimmed] buffers removed at the root of the top's tree: $trimmed" {*}[top_tree_report]
    puts [join $trim_report "\n"]
}

global_route -start_incremental

if {$from eq "7_route"} {
    # SRAM clock pins into the registers' window
    # The tree step hangs each SRAM clock pin beside its output registers (flow/common/sram_clock.tcl),
    # so it arrives inside the registers' spread. Should an SRAM arrive earlier than the latest register
    # less the advance on the extracted layout, a chain ahead of its pin brings it there. Registers are
    # not moved. The top's advance is shorter, because its registers end 0.2 ns before the partitions'.
    set ::clock_balance::estimate 0
    if {$::env(LEVEL) eq "top"} {
        set clock_root htree_own_clk
        set sram_advance 0.3
    } else {
        set clock_root [[[$block findBTerm core_clk] getNet] getName]
        set sram_advance 0.45
    }
    # The partition's registers are balanced again on the extracted layout, with chains ahead of the
    # branches more than 0.4 ns before the latest register: the tree step balances them on placement
    # parasitics, and extraction spread them from 3.00 to 3.76 ns at slow where the estimate gave 3.39
    # to 3.56 ns (run t10), more than the skew target over both levels allows. The latest register,
    # and with it the insertion delay, stays where it is.
    if {$::env(LEVEL) eq "corr"} {
        balance_clock_tree core_clk $clock_root slow 0.05 0.4 sg13g2_buf_2 0.15 0.05
    }
    balance_sram_clocks core_clk $clock_root slow 0.05 sg13g2_buf_2 0.15 $sram_advance
    # The chains' nets get placement estimates and every other net its extracted parasitics again:
    # after chains were added, repair_design stopped on the estimator's state (EST-0104, run t10).
    if {[llength $::clock_balance::added]} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(BUILD)/$spef_folder/$corner.spef
        }
    }

    # 20% margins on slew and capacitance: the SRAM pins' limits at typical are 80% of those at slow,
    # and only slow and fast are loaded here; without them the pins missed by up to 12% (runs b6, h2)
    repair_design -slew_margin 20 -cap_margin 20
    # Setup gets 0.1 ns of margin: with 0.05 ns the partition came out at -0.029 ns in sign-off's own
    # extraction (run b6). Hold keeps the 0.05 ns that flat timing across the partitions needs.
    # No buffer is removed: that joins two routed nets, and the incremental global route stopped on the
    # joined net when a repair took out the hold delay on res_out_valid (GRT-0703, run t10).
    set setup_repair [list -setup -setup_margin 0.1 -repair_tns 100 -max_passes 1000 -max_utilization $max_utilization -max_buffer_percent 10 -skip_buffer_removal -verbose]
    set failed [repair_timing_logged {*}$setup_repair]
    if {[buffer_far_loads 0.1 100 $failed sg13g2_buf_8]} {
        set failed [lsort -unique [concat $failed [repair_timing_logged {*}$setup_repair]]]
    }
    repair_timing -hold -hold_margin 0.05 -max_utilization $max_utilization -max_buffer_percent 10 -verbose
    if {$::env(LEVEL) eq "top"} {
        set figures [hold_partition_budgets 0.05 0.05 $max_utilization]
        set file [open $reports/${stage}_clock_budgets.txt w]
        puts $file "Top tree against the copies, before and after the trim (flow/top/partition_clock.tcl):"
        puts $file [join $trim_report "\n"]
        puts $file "\nMinimum port budgets at the copies' pins after the repair: worst figure less the budget, ns (repair margin 0.05):"
        dict for {name corners} $figures {
            set line [format "%-28s" $name]
            foreach corner {slow fast} {
                append line [expr {[dict exists $corners $corner] ? [format "  %s %7.3f" $corner [dict get $corners $corner]] : "  $corner untimed"}]
            }
            puts $file $line
        }
        close $file
    }
    set failed [lsort -unique [concat $failed [repair_timing_logged {*}$setup_repair]]]
    if {[report_failed_drivers $failed]} {
        write_db $::env(BUILD)/${stage}_failed.odb
        fail "nets that repair could not rebuffer still miss setup"
    }
} else {
    # A later round mends hold on the extracted layout alone. Once repair_timing has changed a net it
    # times every net on placement estimates, which on the top of run t6 read the snapshot SRAMs'
    # address pins 0.28 ns later than extraction, so it ended at +0.05 ns where they missed by 0.035 ns.
    set setup_missed [expr {[sta::worst_slack_cmd max] < 0}]
    set mended [mend_hold 0.05]
    puts "$stage: [llength $mended] hold delays [join $mended {, }]"
    # Setup is repaired again only when the extracted layout misses it. The margin covers what the
    # estimates miss: on the top of run t9 the first round ended at +0.128 ns where extraction read
    # -0.10 ns on a sorter path.
    if {$setup_missed} {
        repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 1000 -max_utilization $max_utilization -max_buffer_percent 10 -skip_buffer_removal -verbose
    }
}

detailed_placement
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [instance_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} { dict set touched $name 1 }
}
# Port nets are routed again too: the first ECO route stopped on a port stub of the main route,
# read back from the database as a diagonal (DRT-1010 on ring_out_data[0]).
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]]} { dict set touched [$net getName] 1 }
}
# The H-tree's nets are routed again too: kept with their double-width rule, the feed, the trunk and
# a stub came out of the ECO's detailed routing open (run h2).
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "htree"} { dict set touched [$net getName] 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

set drc_report $reports/${stage}_drc.rpt
if {$::env(LEVEL) eq "top"} {
    source $here/../top/htree_plan.tcl
    htree_guides
}
detailed_route -output_drc $drc_report -output_maze $::env(BUILD)/${stage}_maze.log -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    if {$::env(LEVEL) eq "top"} { htree_guides }
    detailed_route -output_drc $drc_report -output_maze $::env(BUILD)/${stage}_maze.log -verbose 1
}
global_connect

# checks that stop the stage
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
    write_db $::env(BUILD)/${stage}_failed.odb
    fail "$violations router violations and $antennas antenna violations left, see $drc_report"
}
check_supply_pins

report_design_area
write_db $::env(BUILD)/$stage.odb
