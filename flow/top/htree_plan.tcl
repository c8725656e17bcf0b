# H-tree branches and their layers: the feed down the north channel and the two stubs on TopMetal1,
# the trunk along the spine centre line on Metal5. Each vertical branch runs in a gap between the top's
# TopMetal1 strap pairs, found by query, wide enough for the double-width, double-spacing rule.
set htree_plan {
    htree_feed       {TopMetal1 vertical}
    htree_trunk      {Metal5 horizontal}
    htree_stub_west  {TopMetal1 vertical}
    htree_stub_east  {TopMetal1 vertical}
}

# the centre of the strap gap nearest x over the span y0 to y1 (um), on a TopMetal1 track
proc htree_column {x y0 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set need [expr {(2.0 * [$layer getWidth] + 4.0 * [$layer getSpacing]) / $dbu}]
    set edges {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box yMax] < round($y0 * $dbu) || [$box yMin] > round($y1 * $dbu)} continue
                lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    set edges [lsort -real -index 0 $edges]
    set best ""
    set left -1e9
    foreach strap [concat $edges [list {1e9 1e9}]] {
        lassign $strap strap_left strap_right
        if {$strap_left - $left >= $need} {
            set centre [expr {($left + $strap_left) / 2.0}]
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
        }
        set left [expr {max($left, $strap_right)}]
    }
    if {$best eq ""} { fail "no TopMetal1 gap of $need um near x $x" }
    set pitch [expr {[$layer getPitchX] / double($dbu)}]
    set offset 1.46
    return [expr {$offset + round(($best - $offset) / $pitch) * $pitch}]
}

# The global router finds no room for the rule on TopMetal1 in its 7.2 um cells and takes Metal4
# (run h3), so each branch gets guides of its own: the planned layer along the branch, three cells
# wide, and a stack of every layer from Metal1 up at each pin. The other nets keep the router's guides.
proc htree_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set cell 0
    foreach net_name {htree_tap_sw_clk htree_tap_se_clk htree_tap_nw_clk htree_tap_ne_clk htree_own_clk} {
        foreach guide [[$block findNet $net_name] getGuides] {
            set size [expr {min([[$guide getBox] dx], [[$guide getBox] dy])}]
            if {$cell == 0 || $size < $cell} { set cell $size }
        }
    }
    if {$cell == 0} { fail "the H-tree's tap nets have no global-route guides" }

    foreach {net_name plan} $::htree_plan {
        lassign $plan layer_name direction
        set net [$block findNet $net_name]
        set layer [$tech findLayer $layer_name]
        set points {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        $net clearGuides

        # pin stacks
        foreach point $points {
            lassign $point x y
            set x0 [expr {($x / $cell - 1) * $cell}]
            set y0 [expr {($y / $cell - 1) * $cell}]
            set rect [odb::new_Rect $x0 $y0 [expr {$x0 + 3 * $cell}] [expr {$y0 + 3 * $cell}]]
            foreach stack_layer [$tech getLayers] {
                if {[$stack_layer getType] ne "ROUTING"} continue
                set guide [odb::dbGuide_create $net $stack_layer $stack_layer $rect 0]
                $guide setIsConnectedToTerm 1
                if {$stack_layer eq $layer} break
            }
        }

        # the branch
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        if {$direction eq "vertical"} {
            set x0 [expr {([lindex $xs 0] / $cell - 1) * $cell}]
            set x1 [expr {([lindex $xs end] / $cell + 2) * $cell}]
            set y0 [expr {([lindex $ys 0] / $cell) * $cell}]
            set y1 [expr {([lindex $ys end] / $cell + 1) * $cell}]
        } else {
            set x0 [expr {([lindex $xs 0] / $cell) * $cell}]
            set x1 [expr {([lindex $xs end] / $cell + 1) * $cell}]
            set y0 [expr {([lindex $ys 0] / $cell - 1) * $cell}]
            set y1 [expr {([lindex $ys end] / $cell + 2) * $cell}]
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        puts [format "H-tree guide: %s on %s, %.1f to %.1f um by %.1f to %.1f um" $net_name $layer_name \
                  [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
    }
}

proc wire_segments {wire} {
    set segments {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend segments [list [[$shape getTechLayer] getName] [$shape getDX] [$shape getDY] \
                                  [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $segments
}

# length on each layer of every branch, and the wires off the branch's planned layer or its rule
# A drop of up to 40 um from a pin of the branch to its planned layer is pin access. Over the root
# the trunk and the spine grid's via stacks (every 7.56 um) take Metal5, so the feed reached the
# root's input on Metal4 from 28.5 um away (runs h5, h6).
set htree_pin_access 40.0

proc touches_pin {net x0 y0 x1 y1} {
    set reach 1000
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x0 <= [$box xMax] + $reach && $x1 >= [$box xMin] - $reach && $y0 <= [$box yMax] + $reach && $y1 >= [$box yMin] - $reach} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return ""
}

# segments of one layer that touch, as wires: each with its length and the pin it starts at
# A drop that the router wrote as two segments with a jog between them is one wire: the west stub of
# clean run k4 left its tap pin by 2.3 um and then 10.9 um of Metal2, which read as off plan.
proc layer_wires {net segments} {
    set wires {}
    foreach segment $segments {
        lassign $segment layer dx dy x0 y0 x1 y1
        set joined {}
        set kept {}
        foreach wire $wires {
            lassign $wire wire_layer members bx0 by0 bx1 by1
            set touching 0
            if {$wire_layer eq $layer} {
                foreach member $members {
                    lassign $member - - - mx0 my0 mx1 my1
                    if {$x0 <= $mx1 && $x1 >= $mx0 && $y0 <= $my1 && $y1 >= $my0} { set touching 1; break }
                }
            }
            if {$touching} { lappend joined $wire } else { lappend kept $wire }
        }
        set members [list $segment]
        foreach wire $joined { lappend members {*}[lindex $wire 1] }
        lappend kept [list $layer $members]
        set wires $kept
    }
    set result {}
    foreach wire $wires {
        lassign $wire layer members
        set length 0
        set pin ""
        foreach member $members {
            lassign $member - dx dy x0 y0 x1 y1
            set length [expr {$length + max($dx, $dy)}]
            if {$pin eq ""} { set pin [touches_pin $net $x0 $y0 $x1 $y1] }
        }
        lappend result [list $layer $length $pin]
    }
    return $result
}

proc htree_layers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    set misses 0
    foreach {net_name plan} $::htree_plan {
        lassign $plan planned direction
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "$net_name has no routed wire" }
        set lengths [dict create]
        set rule_width [expr {2 * [[[ord::get_db_tech] findLayer $planned] getWidth]}]
        set segments [wire_segments [$net getWire]]
        foreach segment $segments {
            lassign $segment layer dx dy x0 y0 x1 y1
            set length [expr {max($dx, $dy) / double($dbu)}]
            set width [expr {min($dx, $dy)}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
            if {$layer eq $planned && $length > 10.0 && $width < $rule_width} {
                lappend lines [format "  narrow: %s %.1f um on %s, %.2f um wide" $net_name $length $layer [expr {$width / double($dbu)}]]
                incr misses
            }
        }
        foreach wire [layer_wires $net [lmap segment $segments { expr {[lindex $segment 0] eq $planned ? [continue] : $segment} }]] {
            lassign $wire layer length pin
            set length [expr {$length / double($dbu)}]
            if {$length <= 10.0} continue
            if {$pin ne "" && $length <= $::htree_pin_access} {
                lappend lines [format "  pin access: %s %.1f um on %s at %s" $net_name $length $layer $pin]
            } else {
                lappend lines [format "  off plan: %s %.1f um on %s" $net_name $length $layer]
                incr misses
            }
        }
        set summary [lmap {layer length} $lengths {format "%s %.1f" $layer $length}]
        lappend lines [format "%-16s planned %-9s um by layer: %s" $net_name $planned [join $summary ", "]]
    }
    return [list $misses $lines]
}
