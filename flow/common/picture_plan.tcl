set here [file dirname [info script]]
source $here/checks.tcl

foreach name {TOP_DB CORR_DB PLAN} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(TOP_DB) $::env(CORR_DB)] {
    if {![file isfile $path]} { fail "$path is missing" }
}

# The partition is read into a database of its own, because the top's database holds only its
# abstract. Each database carries the views that it was made with, so no LEF is read.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corr_db [odb::dbDatabase_create]
odb::read_db $corr_db $::env(CORR_DB)
set corr [[$corr_db getChip] getBlock]
set corr_name [$corr getName]

proc micron {value} { format %.3f [expr {$value / double($::dbu)}] }
proc box {rect} { join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {micron $value}] }

set out [open $::env(PLAN) w]
puts $out "design [$block getName]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# a point of the partition's frame in the top, as odb places an instance: orientation, then offset
proc place_point {orient offset x y} {
    lassign [dict get {
        R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
        MY {-1 0 0 1} MYR90 {0 -1 -1 0} MX {1 0 0 -1} MXR90 {0 1 1 0}
    } $orient] a b c d
    lassign $offset dx dy
    list [expr {$a * $x + $b * $y + $dx}] [expr {$c * $x + $d * $y + $dy}]
}

# the partition's own SRAMs
set corr_srams {}
foreach inst [$corr getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set rect [$inst getBBox]
    lappend corr_srams [list [$inst getName] [[$inst getMaster] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
if {![llength $corr_srams]} { fail "$corr_name in $::env(CORR_DB) has no SRAM" }

# partition copies and the top's SRAMs
set copies 0
set top_srams 0
set srams 0
set corr_die [$corr getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    if {[$master getName] ne $corr_name} {
        puts $out "sram [$inst getName] [$master getName] [box [$inst getBBox]]"
        incr top_srams
        incr srams
        continue
    }

    # The copy's frame must be the partition's die, or its SRAMs would be drawn in the wrong place.
    if {[$master getWidth] != [$corr_die dx] || [$master getHeight] != [$corr_die dy]} {
        fail "[$inst getName] is [micron [$master getWidth]] by [micron [$master getHeight]] um, $corr_name in $::env(CORR_DB) is [micron [$corr_die dx]] by [micron [$corr_die dy]] um"
    }
    set orient [$inst getOrient]
    puts $out "partition [$inst getName] $orient [box [$inst getBBox]]"
    incr copies
    set transform [$inst getTransform]
    set offset [$transform getOffset]
    foreach sram $corr_srams {
        lassign $sram name master_name x0 y0 x1 y1
        set x0 [expr {$x0 - [$corr_die xMin]}]
        set x1 [expr {$x1 - [$corr_die xMin]}]
        set y0 [expr {$y0 - [$corr_die yMin]}]
        set y1 [expr {$y1 - [$corr_die yMin]}]
        lassign [place_point $orient $offset $x0 $y0] ax ay
        lassign [place_point $orient $offset $x1 $y1] bx by
        puts $out [format "sram %s/%s %s %s %s %s %s" [$inst getName] $name $master_name \
                       [micron [expr {min($ax, $bx)}]] [micron [expr {min($ay, $by)}]] \
                       [micron [expr {max($ax, $bx)}]] [micron [expr {max($ay, $by)}]]]
        incr srams
    }
}
if {!$copies} { fail "no instance of $corr_name in $::env(TOP_DB)" }
if {!$top_srams} { fail "no SRAM of the top's own in $::env(TOP_DB)" }

# Standard-cell area by 20 um bin, counted at each cell's centre. Fill and antenna cells are left
# out, or every row would read as full.
set bin [expr {20 * $dbu}]
set die [$block getDieArea]
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set rect [$inst getBBox]
    set column [expr {(([$rect xMin] + [$rect xMax]) / 2 - [$die xMin]) / $bin}]
    set row [expr {(([$rect yMin] + [$rect yMax]) / 2 - [$die yMin]) / $bin}]
    dict incr area "$column $row" [expr {[$rect getDX] * [$rect getDY]}]
}
puts $out "bin [micron $bin]"
dict for {key value} $area {
    lassign $key column row
    puts $out [format "density %s %s %.3f" [micron [expr {[$die xMin] + $column * $bin}]] \
                   [micron [expr {[$die yMin] + $row * $bin}]] [expr {$value / double($bin * $bin)}]]
}

# routed H-tree: the branches must be there, the taps are drawn where routed
proc wire_boxes {out net} {
    set count 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            puts $out [format "wire %s %s %s %s" [$net getName] [[$shape getTechLayer] getName] \
                           [micron [expr {min([$shape getDX], [$shape getDY])}]] \
                           [join [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {micron $value}]]]
            incr count
        }
    }
    return $count
}
foreach net_name {htree_feed htree_trunk htree_stub_west htree_stub_east} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "$net_name has no routed wire in $::env(TOP_DB)" }
    if {![wire_boxes $out $net]} { fail "$net_name has no wire segment in $::env(TOP_DB)" }
}
foreach net_name {htree_tap_sw_clk htree_tap_se_clk htree_tap_nw_clk htree_tap_ne_clk} {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { wire_boxes $out $net }
}

# supply straps on TopMetal2
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
            puts $out "strap [$net getName] [box $shape]"
        }
    }
}

close $out
puts "[file tail $::env(PLAN)]: $copies partition copies, $srams SRAMs, [dict size $area] density bins"
