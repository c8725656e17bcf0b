# Cell mirroring for wire length, in an order that does not depend on memory addresses.
#
# The tool's optimize_mirroring takes its nets from a table keyed by object address and sorts them
# by half-perimeter with an unstable sort, so nets of equal length come in an order that changes
# from one run to the next. Two runs of the partition's detailed placement from the same database
# at the same thread count mirrored two flops of lane 6 differently (wire length 2,054,724.3 um
# against 2,054,724.4 um), and every later stage then differed. This is the same method with a
# fixed order: nets of at most 100 pins by half-perimeter, longest first and ties by name; each
# instance with a pin on the bounding box of such a net is tried once, in that order, mirrored
# about its vertical axis, and kept mirrored unless the half-perimeter of its nets grows. The kit
# has no cell-edge spacing rules, so a mirrored cell stays legal where it is; check_placement
# follows.

proc mirror_for_wire_length {} {
    set block [ord::get_db_block]
    set limit 100
    # net name -> net object and half-perimeter, for the nets that count
    set nets [dict create]
    set hpwl [dict create]
    set order {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0 || [llength $iterms] > $limit} continue
        set name [$net getName]
        set box [$net getTermBBox]
        dict set nets $name $net
        dict set hpwl $name [expr {[$box dx] + [$box dy]}]
        lappend order [list [dict get $hpwl $name] $name $box]
    }
    # lsort is a merge sort, so the second sort keeps the names' order among equal lengths
    set order [lsort -integer -decreasing -index 0 [lsort -index 1 $order]]
    set before_total 0
    dict for {name length} $hpwl { incr before_total $length }

    # candidates: instances with a pin on the bounding box of a net, in the nets' order
    set candidates {}
    set seen [dict create]
    foreach entry $order {
        lassign $entry length name box
        set xmin [$box xMin]; set xmax [$box xMax]; set ymin [$box yMin]; set ymax [$box yMax]
        foreach iterm [[dict get $nets $name] getITerms] {
            set inst [$iterm getInst]
            set key [$inst getName]
            if {[dict exists $seen $key]} continue
            if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$x == $xmin || $x == $xmax || $y == $ymin || $y == $ymax} {
                dict set seen $key 1
                lappend candidates $inst
            }
        }
    }

    set flip {R0 MY MY R0 MX R180 R180 MX}
    set mirrored 0
    foreach inst $candidates {
        set own {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            set name [$net getName]
            if {[dict exists $nets $name]} { lappend own $name }
        }
        if {![llength $own]} continue
        set before 0
        foreach name $own { incr before [dict get $hpwl $name] }
        set orient [$inst getOrient]
        if {![dict exists $flip $orient]} continue
        $inst setLocationOrient [dict get $flip $orient]
        set after 0
        set new [dict create]
        foreach name [lsort -unique $own] {
            set box [[dict get $nets $name] getTermBBox]
            dict set new $name [expr {[$box dx] + [$box dy]}]
        }
        foreach name $own { incr after [dict get $new $name] }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            dict for {name length} $new { dict set hpwl $name $length }
            incr mirrored
        }
    }
    set after_total 0
    dict for {name length} $hpwl { incr after_total $length }
    set unit [$block getDbUnitsPerMicron]
    puts [format "mirroring: %d of %d candidates mirrored, wire length of nets up to %d pins %.1f -> %.1f um" \
        $mirrored [llength $candidates] $limit [expr {double($before_total) / $unit}] [expr {double($after_total) / $unit}]]
}
