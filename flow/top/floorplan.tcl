set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

proc micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "expected one $master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# macros by query
set partitions {}
foreach name {sw se nw ne} { dict set partitions $name [find_macro u_corr_$name asi_corr] }
set snapshots {}
foreach index {0 1 2 3} { lappend snapshots [find_macro *u_snapshot$index* RM_IHPSG13_2P_256x32_c2_bm_bist] }
set hyp_table [find_macro *u_hyp_table* RM_IHPSG13_1P_256x64_c2_bm_bist]
set pred_table [find_macro *u_pred_table* RM_IHPSG13_1P_256x32_c2_bm_bist]

# outline: a mirrored 2x2 of the partition around a spine as tall as a turned snapshot SRAM and its keep-outs
set master [[dict get $partitions sw] getMaster]
set partition_width [micron [$master getWidth]]
set partition_height [micron [$master getHeight]]
set snapshot_long [micron [[[lindex $snapshots 0] getMaster] getWidth]]
set snapshot_short [micron [[[lindex $snapshots 0] getMaster] getHeight]]
set site_width 0.48
set row_height 3.78
set spine [expr {ceil(($snapshot_long + 2 * $spine_halo) / $row_height) * $row_height}]
set channel [expr {floor($partition_channel / $site_width) * $site_width}]
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set core_width [expr {2 * $partition_width + $channel}]
set core_height [expr {2 * $partition_height + $spine}]
set die_width [expr {ceil(($core_width + 2 * $margin_x) / $site_width) * $site_width}]
set die_height [expr {ceil(($core_height + 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "outline: partition %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um" \
    $partition_width $partition_height $spine $channel $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] -site CoreSite
source $here/../common/tracks.tcl
source $here/../common/rc.tcl

# partitions: every spine edge faces the spine, every channel edge the centre line
set west $margin_x
set east [expr {$west + $partition_width + $channel}]
set south $margin_y
set north [expr {$margin_y + $core_height - $partition_height}]
place_fixed [dict get $partitions sw] $west $south R0
place_fixed [dict get $partitions se] $east $south MY
place_fixed [dict get $partitions nw] $west $north MX
place_fixed [dict get $partitions ne] $east $north R180
set spine_bottom [expr {$south + $partition_height}]
set spine_top $north

# snapshot SRAMs at the west end in two facing pairs, output registers in the column between each pair
set snapshot_y [expr {$spine_bottom + ($spine - $snapshot_long) / 2}]
set x $west
foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    place_fixed [lindex $snapshots $left] $x $snapshot_y R90
    set x [expr {$x + $snapshot_short + $snapshot_column}]
    place_fixed [lindex $snapshots $right] $x $snapshot_y R270
    set x [expr {$x + $snapshot_short + $snapshot_pair_gap}]
}

# tables at the east end, pins facing the sorter between them
set hyp_width [micron [[$hyp_table getMaster] getWidth]]
set hyp_height [micron [[$hyp_table getMaster] getHeight]]
set pred_width [micron [[$pred_table getMaster] getWidth]]
set pred_height [micron [[$pred_table getMaster] getHeight]]
set table_east [expr {$east + $partition_width}]
place_fixed $hyp_table [expr {$table_east - $hyp_width}] [expr {$spine_bottom + $spine_halo}] MX
place_fixed $pred_table [expr {$table_east - $pred_width}] [expr {$spine_top - $spine_halo - $pred_height}] R0

# keep-outs: the pin side of every SRAM, and a ring at the partitions' edges
foreach inst [concat $snapshots [list $hyp_table $pred_table]] {
    set box [$inst getBBox]
    set left [expr {[micron [$box xMin]] - $halo_free_side}]
    set bottom [expr {[micron [$box yMin]] - $halo_free_side}]
    set right [expr {[micron [$box xMax]] + $halo_free_side}]
    set top [expr {[micron [$box yMax]] + $halo_free_side}]
    switch [$inst getOrient] {
        R90 { set right [expr {[micron [$box xMax]] + $halo_pin_side}] }
        R270 { set left [expr {[micron [$box xMin]] - $halo_pin_side}] }
        MX { set top [expr {[micron [$box yMax]] + $halo_pin_side}] }
        R0 { set bottom [expr {[micron [$box yMin]] - $halo_pin_side}] }
    }
    set left [expr {max($left, $margin_x)}]
    set right [expr {min($right, $margin_x + $core_width)}]
    create_blockage -region [list $left $bottom $right $top]
}
foreach inst [dict values $partitions] {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[micron [$box xMin]] - 2}] [expr {[micron [$box yMin]] - 2}] \
        [expr {[micron [$box xMax]] + 2}] [expr {[micron [$box yMax]] + 2}]]
}

# Soft blockages keep the top's own logic out of the channels between the partitions. Only global
# placement honours them, so the repeaters that later stages add on nets across a channel, and the
# H-tree's port buffer, may still stand there.
foreach {left right} {sw se nw ne} {
    set left_box [[dict get $partitions $left] getBBox]
    set right_box [[dict get $partitions $right] getBBox]
    create_blockage -soft -region [list [micron [$left_box xMax]] [micron [$left_box yMin]] [micron [$right_box xMin]] [micron [$left_box yMax]]]
}

foreach inst [concat [dict values $partitions] $snapshots [list $hyp_table $pred_table]] {
    set box [$inst getBBox]
    puts [format "macro %s %s at (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
check_macros
cut_rows

# pins in a row along one edge, each on a track of its layer
proc place_pin_row {ports edge first step layers} {
    set position $first
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [expr {$edge in {N S} ? 0.48 : 0.42}]
        set snapped [expr {round($position / $pitch) * $pitch}]
        switch $edge {
            N { set location [list $snapped $::die_height]; set size {0.2 1.0} }
            S { set location [list $snapped 0]; set size {0.2 1.0} }
            E { set location [list $::die_width $snapped]; set size {1.0 0.2} }
            W { set location [list 0 $snapped]; set size {1.0 0.2} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -unique -dictionary $names]
}

# sample port west and peak stream east, centred on the spine
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set ports [port_names {sample_clk sample_rst_n sample_t*}]
place_pin_row $ports W [expr {$spine_centre - [llength $ports]}] 2.1 Metal3
set ports [port_names {peak_t*}]
place_pin_row $ports E [expr {$spine_centre - [llength $ports]}] 2.1 Metal3

# clocks, resets and ring down the north channel, scan enable and test mode up the south channel
set channel_left [expr {$west + $partition_width}]
set ports [port_names {core_clk core_rst_n ring_clk ring_rst_n ring_*}]
place_pin_row $ports N [expr {$channel_left + ($channel - ([llength $ports] - 1) * 0.96) / 2}] 0.96 Metal4
set ports [port_names {scan_en test_mode}]
place_pin_row $ports S [expr {$channel_left + ($channel - ([llength $ports] - 1) * 0.48) / 2}] 0.48 {Metal2 Metal4}

# Scan data ports at the spine ends, in the spine's band next to the partition whose chains they
# carry. Run under the test ports in the south channel, the 64 partition scan nets overflowed the
# channel at global route (run h1).
proc scan_ports {chains} {
    set names {}
    foreach chain $chains { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    return $names
}
foreach {edge band chains} [list W lower $scan_ports_west_lower W upper $scan_ports_west_upper \
                                 E lower $scan_ports_east_lower E upper $scan_ports_east_upper] {
    set ports [scan_ports $chains]
    set span [expr {([llength $ports] - 1) * 0.84}]
    set first [expr {$band eq "lower" ? $spine_bottom + 4.0 : $spine_top - 4.0 - $span}]
    place_pin_row $ports $edge $first 0.84 {Metal3 Metal5}
}

set unplaced [llength [lsearch -all -inline -not -exact [lmap term [$block getBTerms] {$term getFirstPinPlacementStatus}] FIRM]]
if {$unplaced} { fail "$unplaced ports left unplaced" }

# scan flops before the power grid: scan_replace crashes on IHP once the grid exists
scan_replace

write_db $::env(BUILD)/2_floorplan.odb
