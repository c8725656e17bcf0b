# Clock nets over the kit's fanout limit, split after the tree is built.
#
# The tree builder stops its H-tree once a region holds no more sinks than the fanout limit, and a
# branch of a few clusters (the gated branches of the partition, the ring clock of the top) then
# gets one buffer that drives every cluster: fanout 16 against 8 on 41 root buffers of the
# partition and two buffers of the top's ring clock tree (runs b6 and h2). Each such buffer is
# cloned here: the loads are cut into groups of at most the limit along the longer side of their
# box, and each group gets its own copy of the buffer at its centre, fed from the same net. A
# clone adds no level, so the branch's insertion delay stays about what it was. The net that
# feeds the clones is then checked in turn, until no clock net is over the limit.
#
# Only buffers and inverters are cloned. A clock net over the limit whose driver is anything else
# is reported, and the stage fails.

proc clock_fanout_master_is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

proc clock_fanout_signal_iterms {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        switch [[$iterm getMTerm] getIoType] {
            INPUT { lappend inputs $iterm }
            OUTPUT { lappend outputs $iterm }
        }
    }
    return [list $inputs $outputs]
}

# loads of a net: its input instance pins and its output ports
proc clock_fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

proc clock_fanout_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc clock_fanout_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $iterms]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# clock nets as the tree builder marks them, and the nets between a clock source and its tree
proc clock_fanout_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    return $nets
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set clones 0
    set refused {}
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach net [clock_fanout_nets $block] {
            set loads [clock_fanout_loads $net]
            set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
            if {$fanout <= $limit} continue
            set driver [clock_fanout_driver $net]
            if {$driver eq "" || ![clock_fanout_master_is_buffer [[$driver getInst] getMaster]]
                || [llength [$net getBTerms]]} {
                dict set refused [$net getName] $fanout
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            lassign [clock_fanout_signal_iterms $inst] inputs outputs
            set feed [[lindex $inputs 0] getNet]
            set in_name [[[lindex $inputs 0] getMTerm] getName]
            set out_name [[[lindex $outputs 0] getMTerm] getName]

            # groups along the longer side of the loads' box
            set keyed {}
            set xs {}
            set ys {}
            foreach load $loads {
                set box [[$load getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend keyed [list $x $y $load]
                lappend xs $x
                lappend ys $y
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
            set groups [expr {($fanout + $limit - 1) / $limit}]
            set size [expr {($fanout + $groups - 1) / $groups}]

            for {set g 1} {$g < $groups} {incr g} {
                set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
                set base "[$inst getName]_split$g"
                while {[$block findInst $base] ne "NULL" || [$block findNet $base] ne "NULL"} { append base _ }
                set clone [odb::dbInst_create $block $master $base]
                set clone_net [odb::dbNet_create $block $base]
                $clone_net setSigType CLOCK
                [$clone findITerm $in_name] connect $feed
                [$clone findITerm $out_name] connect $clone_net
                foreach load $group {
                    $load disconnect
                    $load connect $clone_net
                }
                lassign [clock_fanout_centre $group] x y
                $clone setLocation $x $y
                $clone setPlacementStatus PLACED
                incr clones
            }
            lassign [clock_fanout_centre [lrange $sorted 0 [expr {$size - 1}]]] x y
            $inst setLocation $x $y
            puts "clock fanout: [$net getName] ($fanout loads) split into $groups by [[$inst getMaster] getName]"
            set changed 1
        }
        if {!$changed} break
    }
    puts "clock fanout: $clones clones added"
    if {[dict size $refused]} {
        dict for {name fanout} $refused { puts "clock fanout: $name drives $fanout loads and its driver is not a buffer" }
        fail "[dict size $refused] clock nets over the fanout limit of $limit could not be split"
    }
    return $clones
}

# Leaf buffers moved to their registers.
#
# The tree builder places a leaf buffer at its H-tree branch point, and where a gated branch's few
# registers lie far apart, the point can lie hundreds of microns from the registers it drives:
# 0.33 ns of clock slew at slow on registers 500 um from their leaf buffer (run b7), against the
# 150 ps at typical that sign-off allows. Each buffer that drives registers is moved to the
# median of their positions, so that the long wire is the one into it, from a larger buffer with
# one load. A buffer that drives registers beside other tree cells moves too. Returns the number
# of buffers moved by more than 20 um.
proc move_clock_leaves {} {
    set block [ord::get_db_block]
    set far [expr {20 * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach net [clock_fanout_nets $block] {
        set driver [clock_fanout_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        set inst [$driver getInst]
        if {![clock_fanout_master_is_buffer [$inst getMaster]]} continue
        set loads [clock_fanout_loads $net]
        if {![llength $loads]} continue
        # the top's scripted H-tree, with its rule and its taps at the partitions, stays as drawn
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set xs {}
        set ys {}
        set registers 0
        foreach load $loads {
            set master [[$load getInst] getMaster]
            if {[$master getName] eq "asi_corr"} { set registers 0; break }
            if {!([clock_fanout_master_is_buffer $master] || [string match *gcp* [$master getName]])} { incr registers }
            set box [[$load getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {!$registers} continue
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        lassign [$inst getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) > $far} { incr moved }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "clock leaves: $moved buffers moved by more than 20 um"
    return $moved
}

# Drivers of register clock pins whose slew at the slow corner passes the limit (in ns) are sized
# up, buffers only, up to sg13g2_buf_16. Macro clock pins are left out. Returns the number of pins
# still over the limit.
proc repair_clock_slew {limit} {
    set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set drivers [dict create]
        set over 0
        foreach pin [all_registers -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            # macros (SRAMs, and the partitions at the top, fed by the H-tree's taps) are left out
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[get_property $pin slew_max] <= $limit} continue
            incr over
            set driver [clock_fanout_driver [$iterm getNet]]
            if {$driver ne ""} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
        }
        puts "clock slew: round $round, $over register clock pins over $limit ns, [dict size $drivers] drivers"
        set resized 0
        dict for {name inst} $drivers {
            set index [lsearch $ladder [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $ladder] - 1} continue
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
            incr resized
        }
        if {!$resized} break
    }
    return $over
}
