# Nets that the resizer leaves alone but that break the kit's fanout limit of 8.
#
# Synthesis leaves one tie cell for every RESET_B of the flops without a reset (thousands of pins),
# and for the SRAMs' tied inputs. repair_design skips constant nets, and one such net stalled the
# antenna checker for more than 15 minutes. The loads are binned in squares of 40 um, each bin is
# cut into runs of at most the fanout, and each run gets a tie cell of its own at its centre, the
# first run the original one. Runs cut from bands that spanned the whole core had put an SRAM's
# tied pins on one net with pins a millimetre away, and a tie cell at the far side: 2.7 ns of slew
# at the SRAM pins after placement and 0.48 ns against 0.38 ns at fast after routing (run b6). The
# new nets end in _net, so that a SPEF reader never takes their nodes for pins of the tie cell.
proc split_tie_net {net fanout} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set original [$driver getInst]
    set master [$original getMaster]
    set port [[$driver getMTerm] getName]
    set bin [expr {40 * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$y / $bin}] [expr {$x / $bin}]" [list $iterm $x $y]
    }
    set groups {}
    foreach key [lsort -dictionary [dict keys $bins]] {
        set members [lsort -integer -index 1 [dict get $bins $key]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
        }
    }
    set added 0
    set index 0
    foreach group $groups {
        set sx 0
        set sy 0
        foreach entry $group {
            lassign $entry -> x y
            incr sx $x
            incr sy $y
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        if {$index == 0} {
            $original setLocation $x $y
            incr index
            continue
        }
        set name "[string map {\\ {}} [$net getName]]_tie$index"
        incr index
        set tie [odb::dbInst_create $block $master $name]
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
        # every tie net, so that a small one far from its tie cell gets it moved too
        if {[$net getITermCount] >= 2} {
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

# SRAM data outputs, which no cell can resize and which repair_design left over their 64 fF limit
# where the placer had pulled their loads away: B_DOUT of the top's snapshot SRAMs drove registers
# up to 500 um off (90 fF after placement), and A_DOUT of the partition's code SRAM 77 fF after
# routing (runs b6, h2). A lone register load is moved to the pin, just past the keep-out, as the
# plan has it for the snapshot output registers; any other load more than 100 um off gets a
# buffer at the pin. detailed_placement then legalises. Returns {registers buffers}.
proc place_sram_output_loads {keepout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {100 * $dbu}]
    set buffer_master [$db findMaster sg13g2_buf_4]
    set moved 0
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || ![string match *_DOUT* [$mterm getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # outward from the macro edge nearest the pin, past the keep-out
            set gap [expr {int(($keepout + 3) * $dbu)}]
            set sides [list \
                [expr {$px - [$macro xMin]}] [list [expr {[$macro xMin] - $gap}] $py] \
                [expr {[$macro xMax] - $px}] [list [expr {[$macro xMax] + $gap}] $py] \
                [expr {$py - [$macro yMin]}] [list $px [expr {[$macro yMin] - $gap}]] \
                [expr {[$macro yMax] - $py}] [list $px [expr {[$macro yMax] + $gap}]]]
            set best ""
            foreach {distance spot} $sides {
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spot] }
            }
            lassign [lindex $best 1] sx sy
            set loads {}
            set far 0
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                lappend loads $load
                lassign [[$load getInst] getLocation] lx ly
                if {abs($lx - $px) + abs($ly - $py) > $reach} { set far 1 }
            }
            if {!$far || ![llength $loads]} continue
            set first [lindex $loads 0]
            if {[llength $loads] == 1 && [string match sg13g2_sdf* [[[$first getInst] getMaster] getName]]} {
                [$first getInst] setLocation $sx $sy
                incr moved
                continue
            }
            set name "[string map {\\ {}} [$net getName]]_sram_buf"
            while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { append name _ }
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block $name]
            foreach load $loads {
                $load disconnect
                $load connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation $sx $sy
            $buffer setPlacementStatus PLACED
            incr buffered
        }
    }
    puts "SRAM outputs: $moved registers moved to their pins, $buffered buffers added"
    return [list $moved $buffered]
}
