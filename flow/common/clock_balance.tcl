# Clock arrivals balanced after the tree is built, by buffer chains ahead of early branches.
#
# The tree builder balances the branches behind the clock gates against the free ones only
# coarsely: after its own delay buffers, the partition's register arrivals at slow spread from 2.38
# to 3.27 ns on placement parasitics, each gated group within 30 ps but the groups 0.9 ns apart,
# and the free registers alone over 0.6 ns (runs b6, b7). It also leaves the SRAM clock pins early,
# up to 2.3 ns before the registers at the top (release 1.0). The target is a skew of 0.6 ns over
# every core_clk sink of both levels, registers and SRAM clock pins alike.
#
# Each pass times the tree at one corner and gives every sink its own target: the latest register
# less the margin (or a fixed target) for a register, and that less the SRAM advance for an SRAM clock
# pin, so that the read keeps a little of the cycle. It then walks the tree from the root: a pin
# whose whole subtree is early by more than the tolerance gets a chain of buffers ahead of it, sized
# by the delay that one buffer gave in the pass before, and a pin whose subtree straddles its
# targets is entered. Passes repeat until no pin is early. Only delay is added, so the latest
# arrival, and with it the insertion delay, stays where it was.

namespace eval clock_balance {
    variable added {}
    variable chains {}
    # placement estimates before each timing, or the parasitics already read (extracted in the ECO)
    variable estimate 1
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

# latency of each register and SRAM clock pin at one corner, in ns, midway between early and late
# rising arrival as the port budgets count it (the arrival procedure of the constraints)
proc clock_balance::time_registers {clock scene} {
    variable latency
    variable macro
    variable estimate
    array unset latency
    array unset macro
    if {$estimate} { estimate_parasitics -placement }
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set key [key $iterm]
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} continue
        if {[$master getType] eq "BLOCK"} {
            # a two-port SRAM's other port is on another clock
            if {[dict exists $times $clock $scene]} { set macro($key) [expr {1e9 * [dict get $times $clock $scene]}] }
            continue
        }
        if {![dict exists $times $clock $scene]} { fail "clock balance: no $clock arrival at [get_full_name $pin] at $scene" }
        set latency($key) [expr {1e9 * [dict get $times $clock $scene]}]
    }
}

# least and most time that the sinks below a pin are early by, each against its own target
proc clock_balance::range {iterm} {
    variable latency
    variable macro
    variable ranges
    variable target
    variable sram_target
    set key [key $iterm]
    if {[info exists ranges($key)]} { return $ranges($key) }
    if {[info exists latency($key)]} {
        set early [expr {$target - $latency($key)}]
        set result [list $early $early]
    } elseif {[info exists macro($key)]} {
        set early [expr {$sram_target - $macro($key)}]
        set result [list $early $early]
    } else {
        set least {}
        set most {}
        set net [output_net [$iterm getInst]]
        if {$net ne "NULL"} {
            foreach load [loads $net] {
                lassign [range $load] l m
                if {$l eq ""} continue
                if {$least eq "" || $l < $least} { set least $l }
                if {$most eq "" || $m > $most} { set most $m }
            }
        }
        set result [list $least $most]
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
    # an SRAM's chain stands at its clock pin, not at its origin
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { fail "clock balance: no position for [key $iterm]" }
    }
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
proc clock_balance::walk {net tolerance step master} {
    set chains 0
    foreach load [loads $net] {
        lassign [range $load] least most
        if {$least eq ""} continue
        # chains are cut short rather than run past the target
        set count [expr {int($least / $step)}]
        if {$least > $tolerance && $count >= 1} {
            set sink [first_sink $load]
            insert_chain $load $count $master
            # the sink below whose arrival measures the chain
            lappend ::clock_balance::chains [list $sink [sink_latency $sink] $count]
            incr chains
        } elseif {$most > $tolerance} {
            set below [output_net [$load getInst]]
            if {$below ne "NULL" && ![info exists ::clock_balance::latency([key $load])] && ![info exists ::clock_balance::macro([key $load])]} {
                incr chains [walk $below $tolerance $step $master]
            }
        }
    }
    return $chains
}

proc clock_balance::sink_latency {key} {
    variable latency
    variable macro
    if {[info exists latency($key)]} { return $latency($key) }
    return $macro($key)
}

# one sink below a pin, by its key
proc clock_balance::first_sink {iterm} {
    variable latency
    variable macro
    set key [key $iterm]
    if {[info exists latency($key)] || [info exists macro($key)]} { return $key }
    set net [output_net [$iterm getInst]]
    if {$net eq "NULL"} { return "" }
    foreach load [loads $net] {
        set found [first_sink $load]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc clock_balance::spread {} {
    variable latency
    set values [lsort -real [lmap {k v} [array get latency] {set v}]]
    return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

proc clock_balance::sram_spread {} {
    variable macro
    set values [lsort -real [lmap {k v} [array get macro] {set v}]]
    return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

# root_net: the net at the clock source; the target is the latest register's arrival less the
# margin, or the fixed target where one is given, and an SRAM clock pin's target is that less
# sram_advance; in ns, as are the tolerance and the first guess of one buffer's delay
proc balance_clock_tree {clock root_net scene tolerance margin master step sram_advance {fixed_target ""}} {
    set block [ord::get_db_block]
    set root [$block findNet $root_net]
    if {$root eq "NULL"} { fail "clock balance: no net $root_net" }
    clock_balance::time_registers $clock $scene
    lassign [clock_balance::spread] lo hi count
    if {$count == 0} { fail "clock balance: no register on $clock" }
    set ::clock_balance::target [expr {$fixed_target eq "" ? $hi - $margin : $fixed_target}]
    set ::clock_balance::sram_target [expr {$::clock_balance::target - $sram_advance}]
    puts [format "clock balance: %d registers from %.3f to %.3f ns at %s, target %.3f ns, SRAM clock pins %.3f ns" \
        $count $lo $hi $scene $::clock_balance::target $::clock_balance::sram_target]
    lassign [clock_balance::sram_spread] first last number
    if {$number} { puts [format "clock balance: %d SRAM clock pins from %.3f to %.3f ns" $number $first $last] }
    clock_balance::passes $clock $scene $root $tolerance $step $master
    return [llength $::clock_balance::added]
}

# SRAM clock pins alone brought to the latest register less the advance, on the parasitics already
# read, with no register moved
proc balance_sram_clocks {clock root_net scene tolerance master step advance} {
    set block [ord::get_db_block]
    set root [$block findNet $root_net]
    if {$root eq "NULL"} { fail "clock balance: no net $root_net" }
    clock_balance::time_registers $clock $scene
    lassign [clock_balance::spread] lo hi count
    if {$count == 0} { fail "clock balance: no register on $clock" }
    set ::clock_balance::target -1e9
    set ::clock_balance::sram_target [expr {$hi - $advance}]
    puts [format "clock balance: %d registers from %.3f to %.3f ns at %s, SRAM clock pins to %.3f ns" \
        $count $lo $hi $scene $::clock_balance::sram_target]
    lassign [clock_balance::sram_spread] first last number
    if {!$number} { fail "clock balance: no SRAM clock pin on $clock" }
    puts [format "clock balance: %d SRAM clock pins from %.3f to %.3f ns" $number $first $last]
    set before [llength $::clock_balance::added]
    clock_balance::passes $clock $scene $root $tolerance $step $master
    lassign [clock_balance::sram_spread] first last number
    puts [format "clock balance: SRAM clock pins from %.3f to %.3f ns, registers from %.3f to %.3f ns" $first $last {*}[lrange [clock_balance::spread] 0 1]]
    return [expr {[llength $::clock_balance::added] - $before}]
}

proc clock_balance::passes {clock scene root tolerance step master} {
    set chains 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        array unset ::clock_balance::ranges
        set ::clock_balance::chains {}
        set before [llength $::clock_balance::added]
        set chains [clock_balance::walk $root $tolerance $step $master]
        set buffers [expr {[llength $::clock_balance::added] - $before}]
        if {!$chains} break
        clock_balance::time_registers $clock $scene
        lassign [clock_balance::spread] lo hi count
        # the delay that one buffer gave, as the upper quartile over this pass's chains; the next
        # pass sizes its chains by it, so that a chain falls short of its target rather than past it
        set delays {}
        foreach chain $::clock_balance::chains {
            lassign $chain sink old count
            if {$sink eq ""} continue
            set now [clock_balance::sink_latency $sink]
            lappend delays [expr {($now - $old) / $count}]
            set goal [expr {[info exists ::clock_balance::macro($sink)] ? $::clock_balance::sram_target : $::clock_balance::target}]
            if {$now > $goal + 0.02} {
                puts [format "clock balance: past the target: %s from %.3f by %d buffers to %.3f" $sink $old $count $now]
            }
        }
        if {[llength $delays]} {
            set delays [lsort -real $delays]
            set step [expr {max(0.02, [lindex $delays [expr {3 * [llength $delays] / 4}]])}]
        }
        puts [format "clock balance: pass %d, %d chains of %d buffers, registers from %.3f to %.3f ns, next step %.3f ns" \
            $pass $chains $buffers $lo $hi $step]
        lassign [clock_balance::sram_spread] first last number
        if {$number} { puts [format "clock balance: pass %d, SRAM clock pins from %.3f to %.3f ns" $pass $first $last] }
    }
    if {$chains} { puts "clock balance: early branches left after the last pass" }
    puts "clock balance: [llength $::clock_balance::added] buffers added"
}

