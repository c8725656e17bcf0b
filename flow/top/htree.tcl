set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl
source $here/htree_plan.tcl

read_db $::env(BUILD)/5_place_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} { expr {$value / double($::dbu)} }

# A buffer is placed at a point on the nearest row and site, in the row's orientation, and fixed,
# so that legalization moves the logic around it and never the buffer.
proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - round($y * $::dbu))}]
        if {round($x * $::dbu) < [$box xMin] || round($x * $::dbu) + $width > [$box xMax]} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
    }
    if {$best eq ""} { fail "no row for $name at ($x, $y)" }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set column [expr {[$box xMin] + round((round($x * $::dbu) - $width / 2 - [$box xMin]) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $column [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# geometry: the root at the die centre, stubs above the partitions' core_clk pins
set die [$block getDieArea]
set centre_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]
set partitions {}
foreach name {sw se nw ne} {
    set inst [$block findInst u_corr_$name]
    if {$inst eq "NULL"} { fail "no partition u_corr_$name" }
    set box [[$inst findITerm core_clk] getBBox]
    dict set partitions $name [list $inst [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set west_x [lindex [dict get $partitions sw] 1]
set east_x [lindex [dict get $partitions se] 1]
set spine_bottom [lindex [dict get $partitions sw] 2]
set spine_top [lindex [dict get $partitions nw] 2]
foreach {name x} [list nw $west_x ne $east_x se $east_x] {
    if {abs([lindex [dict get $partitions $name] 1] - $x) > 1.0} { fail "u_corr_$name core_clk is off its stub line" }
}
foreach {west east} {sw se nw ne} {
    set offset [expr {abs(($centre_x - [lindex [dict get $partitions $west] 1]) - ([lindex [dict get $partitions $east] 1] - $centre_x))}]
    if {$offset > 1.0} { fail "u_corr_$west and u_corr_$east core_clk pins are $offset um off mirror symmetry" }
}

# vertical branches in the strap gaps nearest the root and the partitions' pins
set die_top [micron [$die yMax]]
set feed_x [htree_column $centre_x $centre_y $die_top]
set west_column [htree_column $west_x $spine_bottom $spine_top]
set east_column [htree_column $east_x $spine_bottom $spine_top]
set asymmetry [expr {abs(($feed_x - $west_column) - ($east_column - $feed_x))}]
if {$asymmetry > 0.5} { fail "stub columns at $west_column and $east_column are $asymmetry um off mirror symmetry about $feed_x" }
puts [format "root (%.2f %.2f), stubs at x %.2f and %.2f, trunk %.2f and %.2f um, stubs %.2f and %.2f um" \
    $feed_x $centre_y $west_column $east_column [expr {$feed_x - $west_column}] [expr {$east_column - $feed_x}] \
    [expr {$centre_y - $spine_bottom}] [expr {$spine_top - $centre_y}]]

# the clock port and everything that it drives now
set port [$block findBTerm core_clk]
set clock [$port getNet]
set sinks [$clock getITerms]
if {[llength $sinks] < 5} { fail "core_clk drives [llength $sinks] pins; the H-tree was built already" }

# buffers: port, root, trunk ends, taps, and the root of the top's own tree
set tap_gap 8.0
set row_height 3.78
set port_buffer [place_buffer htree_port sg13g2_buf_16 $feed_x [expr {$die_top - 3 * $row_height}]]
set root [place_buffer htree_root sg13g2_buf_16 $feed_x $centre_y]
set own [place_buffer htree_own sg13g2_buf_8 $feed_x [expr {$centre_y - 2 * $row_height}]]
set west [place_buffer htree_trunk_west sg13g2_buf_16 $west_column $centre_y]
set east [place_buffer htree_trunk_east sg13g2_buf_16 $east_column $centre_y]
set taps {}
foreach name {sw se nw ne} {
    lassign [dict get $partitions $name] inst x y
    set x [expr {$name in {sw nw} ? $west_column : $east_column}]
    set y [expr {$name in {sw se} ? $y + $tap_gap : $y - $tap_gap - $row_height}]
    dict set taps $name [place_buffer htree_tap_$name sg13g2_buf_8 $x $y]
}

# nets: feed, trunk, two stubs, four taps and the top's own tree
set feed [new_net htree_feed]
set trunk [new_net htree_trunk]
set stub_west [new_net htree_stub_west]
set stub_east [new_net htree_stub_east]
set own_net [new_net htree_own_clk]
connect $port_buffer A $clock
connect $port_buffer X $feed
connect $root A $feed
connect $root X $trunk
foreach buffer [list $west $east $own] { connect $buffer A $trunk }
connect $west X $stub_west
connect $east X $stub_east
connect $own X $own_net
foreach name {sw se nw ne} {
    set tap [dict get $taps $name]
    connect $tap A [expr {$name in {sw nw} ? $stub_west : $stub_east}]
    set net [new_net htree_tap_${name}_clk]
    connect $tap X $net
    connect [lindex [dict get $partitions $name] 0] core_clk $net
}

# every other load of the port moves to the top's own tree
set moved 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "asi_corr"} continue
    connect [$iterm getInst] [[$iterm getMTerm] getName] $own_net
    incr moved
}
puts "$moved pins moved to the top's own tree"

# Double width and double spacing on every layer that the branches can use. The route stage gives
# feed, stubs and trunk guides on their planned layers (htree_plan.tcl).
set widths {}
set spacings {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend widths $layer [expr {2 * [micron [$tech_layer getWidth]]}]
    lappend spacings $layer [expr {2 * [micron [$tech_layer getSpacing]]}]
}
create_ndr -name htree -width $widths -spacing $spacings
foreach net [list $clock $feed $trunk $stub_west $stub_east] { assign_ndr -ndr htree -net [$net getName] }
foreach name {sw se nw ne} { assign_ndr -ndr htree -net htree_tap_${name}_clk }

global_connect
detailed_placement
check_placement -verbose
check_supply_pins

write_db $::env(BUILD)/6_htree.odb
