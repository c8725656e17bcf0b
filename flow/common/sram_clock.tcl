# SRAM clock pins on the register tree.
#
# Left on the core clock net, the SRAM clock pins get a macro tree of the tree builder's own, which
# clocked the top's SRAMs 2.3 ns and the partition's up to 0.9 ns before the registers (release
# 1.0). A chain of buffers ahead of each pin closes that gap, but it shares only the root with the
# registers that take the read data, and 5% OCV on some 3 ns of unshared clock path on each side
# cost the read about 0.3 ns at slow. So the pins are taken off the net before the tree is built,
# and once the registers are balanced each pin gets a buffer of its own beside the leaf that clocks
# most of its output registers, fed from the same net. Launch and capture clocks then part one
# buffer above the registers. A leaf behind a clock gate is not used: the SRAM then hangs from the
# gate's clock input, since a gated SRAM clock would stop its reads and writes.

namespace eval sram_clock {
    variable count 0
}

proc sram_clock::is_buffer {master} {
    return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [$master getName]]
}

proc sram_clock::driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# the signal input of a buffer, or the clock input of a clock gate
proc sram_clock::clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] in {A CLK}} { return $iterm }
    }
    return ""
}

# the net at or above the given one below which no clock gate stands on the way to the root
proc sram_clock::ungated {net} {
    set result $net
    set current $net
    for {set level 0} {$level < 100} {incr level} {
        set driver [driver $current]
        if {$driver eq ""} { return $result }
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} { return $result }
        set current [$input getNet]
        if {![is_buffer [$inst getMaster]]} { set result $current }
    }
    fail "SRAM clock: no clock root above [$net getName]"
}

# clock pins of the SRAMs on the root net, taken off it; returns them as instance and pin names
proc detach_sram_clocks {root_net expected} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $root_net} continue
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    if {[llength $pins] != $expected} {
        fail "SRAM clock: [llength $pins] SRAM clock pins on $root_net, $expected expected"
    }
    puts "SRAM clock: [llength $pins] SRAM clock pins taken off $root_net"
    return $pins
}

proc attach_sram_clocks {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        lassign $pin inst_name mterm_name
        set inst [$block findInst $inst_name]
        set clock_pin [$inst findITerm $mterm_name]

        # the nets above the leaves of the output registers, by register count
        set votes [dict create]
        set masters [dict create]
        set registers 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                set register_clock [[$load getInst] findITerm CLK]
                if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} continue
                set leaf [sram_clock::driver [$register_clock getNet]]
                if {$leaf eq ""} continue
                set leaf_inst [$leaf getInst]
                if {[sram_clock::is_buffer [$leaf_inst getMaster]]} {
                    set above [sram_clock::ungated [[sram_clock::clock_input $leaf_inst] getNet]]
                    if {[regexp {^sg13g2_buf_} [[$leaf_inst getMaster] getName]]} {
                        dict set masters [$above getName] [$leaf_inst getMaster]
                    }
                } else {
                    set above [sram_clock::ungated [$register_clock getNet]]
                }
                dict incr votes [$above getName]
                incr registers
            }
        }
        if {![dict size $votes]} { fail "SRAM clock: no output register of $inst_name on a clock tree" }
        set best ""
        dict for {name number} $votes {
            if {$best eq "" || $number > [dict get $votes $best]} { set best $name }
        }
        set feed [$block findNet $best]

        # a buffer like the leaf, at the clock pin
        set leaf_master [expr {[dict exists $masters $best] ? [dict get $masters $best] : [[ord::get_db] findMaster sg13g2_buf_8]}]
        set name "sram_clock_$::sram_clock::count"
        incr ::sram_clock::count
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $branch
        $clock_pin connect $branch
        lassign [$clock_pin getAvgXY] found x y
        if {!$found} { fail "SRAM clock: no position for $inst_name/$mterm_name" }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM clock: %s/%s from %s (%s), beside the leaves of %d of its %d output registers" \
            $inst_name $mterm_name $best [$leaf_master getName] [dict get $votes $best] $registers]
    }

    # where they landed, at slow on placement parasitics
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach pin $pins {
        set name [join $pin /]
        set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
        if {![dict exists $times core_clk slow]} { fail "SRAM clock: no core_clk arrival at $name" }
        puts [format "SRAM clock: %s at %.3f ns at slow" $name [expr {1e9 * [dict get $times core_clk slow]}]]
    }
}
