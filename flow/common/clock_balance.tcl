# Clock arrivals balanced after the tree is built, by buffer chains ahead of early branches.
#
# The tree builder balances the branches behind the clock gates against the free ones only
# coarsely: after its own delay buffers, the partition's register arrivals at slow spread from 2.38
# to 3.27 ns on placement parasitics, each gated group within 30 ps but the groups 0.9 ns apart,
# and the free registers alone over 0.6 ns (runs b6, b7). The target is a skew of 0.6 ns over the
# core registers of both levels.
#
# Each pass times the tree at one corner, finds for every pin of a clock net the earliest and
# latest register below it, and walks the tree from the root: a pin whose whole subtree is early
# by more than the tolerance gets a chain of buffers ahead of it, sized by the delay that one
# buffer gave in the pass before; a pin whose subtree straddles the target is entered. Passes
# repeat until no pin is early. Only delay is added, so the latest arrival, and with it the
# insertion delay, stays where it was. SRAM clock pins are left as the tree set them, and a
# subtree that holds one is entered, never delayed.

namespace eval clock_balance {
    variable added {}
    variable chains {}
}

proc clock_balance::key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# output clock pin of a cell in the tree: a buffer, inverter or clock gate has one signal output
proc clock_balance::output_net {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_balance::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

# latency of each register clock pin at one corner, in ns, midway between early and late rising
# arrival as the port budgets count it (the SDC's arrival helper), and the SRAM clock pins
proc clock_balance::time_registers {clock scene} {
    variable latency
    variable macro
    array unset latency
    array unset macro
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set key [key $iterm]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set macro($key) 1
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $times $clock $scene]} { fail "clock balance: no $clock arrival at [get_full_name $pin] at $scene" }
        set latency($key) [expr {1e9 * [dict get $times $clock $scene]}]
    }
}

# earliest and latest register below a pin, and whether an SRAM is below it
proc clock_balance::range {iterm} {
    variable latency
    variable macro
    variable ranges
    set key [key $iterm]
    if {[info exists ranges($key)]} { return $ranges($key) }
    if {[info exists latency($key)]} {
        set result [list $latency($key) $latency($key) 0]
    } elseif {[info exists macro($key)]} {
        set result [list {} {} 1]
    } else {
        set lo {}
        set hi {}
        set has_macro 0
        set net [output_net [$iterm getInst]]
        if {$net ne "NULL"} {
            foreach load [loads $net] {
                lassign [range $load] l h m
                if {$m} { set has_macro 1 }
                if {$l eq ""} continue
                if {$lo eq "" || $l < $lo} { set lo $l }
                if {$hi eq "" || $h > $hi} { set hi $h }
            }
        }
        set result [list $lo $hi $has_macro]
    }
    set ranges($key) $result
    return $result
}

# a chain of count buffers ahead of one load pin, placed at the load
proc clock_balance::insert_chain {iterm count master} {
    variable added
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { fail "clock balance: no cell $master" }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        set base "clkbal_[llength $added]"
        while {[$block findInst $base] ne "NULL" || [$block findNet $base] ne "NULL"} { append base _ }
        set buffer [odb::dbInst_create $block $cell $base]
        set branch [odb::dbNet_create $block $base]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $iterm disconnect
        $iterm connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $base
    }
}

# one walk from a net down; returns the number of chains inserted
proc clock_balance::walk {net target tolerance step master} {
    set chains 0
    foreach load [loads $net] {
        lassign [range $load] lo hi has_macro
        if {$lo eq ""} continue
        # chains are cut short rather than run past the target
        set count [expr {int(($target - $hi) / $step)}]
        if {!$has_macro && $target - $hi > $tolerance && $count >= 1} {
            insert_chain $load $count $master
            # the register below whose arrival measures the chain
            lappend ::clock_balance::chains [list [first_register $load] $hi $count]
            incr chains
        } elseif {$target - $lo > $tolerance} {
            set below [output_net [$load getInst]]
            if {$below ne "NULL" && ![info exists ::clock_balance::latency([key $load])]} {
                incr chains [walk $below $target $tolerance $step $master]
            }
        }
    }
    return $chains
}

# one register below a pin, by its key
proc clock_balance::first_register {iterm} {
    variable latency
    set key [key $iterm]
    if {[info exists latency($key)]} { return $key }
    set net [output_net [$iterm getInst]]
    if {$net eq "NULL"} { return "" }
    foreach load [loads $net] {
        set found [first_register $load]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc clock_balance::spread {} {
    variable latency
    set values [lsort -real [lmap {k v} [array get latency] {set v}]]
    return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

# root_net: the net at the clock source; the target is the latest register's arrival less the
# margin, or the fixed target where one is given, in ns, as are the tolerance and the first guess of
# one buffer's delay
proc balance_clock_tree {clock root_net scene tolerance margin master step {fixed_target ""}} {
    set block [ord::get_db_block]
    set root [$block findNet $root_net]
    if {$root eq "NULL"} { fail "clock balance: no net $root_net" }
    clock_balance::time_registers $clock $scene
    lassign [clock_balance::spread] lo hi count
    if {$count == 0} { fail "clock balance: no register on $clock" }
    set target [expr {$fixed_target eq "" ? $hi - $margin : $fixed_target}]
    puts [format "clock balance: %d registers from %.3f to %.3f ns at %s, target %.3f ns" $count $lo $hi $scene $target]
    set chains 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        array unset ::clock_balance::ranges
        set ::clock_balance::chains {}
        set before [llength $::clock_balance::added]
        set chains [clock_balance::walk $root $target $tolerance $step $master]
        set buffers [expr {[llength $::clock_balance::added] - $before}]
        if {!$chains} break
        clock_balance::time_registers $clock $scene
        lassign [clock_balance::spread] lo hi count
        # the delay that one buffer gave, as the upper quartile over this pass's chains; the next
        # pass sizes its chains by it, so that a chain falls short of its target rather than past it
        set delays {}
        foreach chain $::clock_balance::chains {
            lassign $chain register old count
            if {$register eq ""} continue
            lappend delays [expr {($::clock_balance::latency($register) - $old) / $count}]
            if {$::clock_balance::latency($register) > $target + 0.02} {
                puts [format "clock balance: past the target: %s from %.3f by %d buffers to %.3f" $register $old $count $::clock_balance::latency($register)]
            }
        }
        if {[llength $delays]} {
            set delays [lsort -real $delays]
            set step [expr {max(0.02, [lindex $delays [expr {3 * [llength $delays] / 4}]])}]
        }
        puts [format "clock balance: pass %d, %d chains of %d buffers, registers from %.3f to %.3f ns, next step %.3f ns" $pass $chains $buffers $lo $hi $step]
    }
    if {$chains} { puts "clock balance: early branches left after the last pass" }
    puts "clock balance: [llength $::clock_balance::added] buffers added"
    return [llength $::clock_balance::added]
}
