# Nets that the resizer leaves alone but that break the kit's fanout limit of 8.
#
# Synthesis leaves one tie cell for every RESET_B of the flops without a reset (thousands of pins).
# repair_design skips constant nets, and one such net stalled the antenna checker for more than
# 15 minutes. Each run of eight neighbouring pins gets a tie cell of its own; the new net ends in
# _net, so that a SPEF reader never takes its nodes for pins of the tie cell.
proc split_tie_net {net fanout} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    set port [[$driver getMTerm] getName]
    set band [expr {20 * [$block getDbUnitsPerMicron]}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list $iterm [expr {$y / $band}] $x $y]
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    set added 0
    for {set first $fanout} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set name "[string map {\\ {}} [$net getName]]_tie[expr {$first / $fanout}]"
        set tie [odb::dbInst_create $block $master $name]
        lassign [lindex $group 0] -> -> x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $branch
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $branch
        }
        incr added
    }
    return $added
}

proc split_tie_nets {fanout} {
    set added 0
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {[$net getITermCount] > $fanout + 1} {
            incr added [split_tie_net $net $fanout]
            incr split
        }
    }
    puts "tie nets: $split split, $added tie cells added"
}

# The functional constraints hold scan_en and test_mode by case analysis, and repair skips such
# nets, so the scan enable would reach the tree with thousands of loads. It is buffered with the
# case analysis lifted.
proc repair_test_fanout {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
