source [file dirname [info script]]/flat_load.tcl

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_$corner.txt"}]
file mkdir [file dirname $report_path]
file delete -force $report_path

set tap_spread_limit 0.150
set skew_limit 0.6
set insertion_limit 5.1

# Latency is the mean of the early and late arrival of the rising edge, as the port budgets count it,
# so the 5% derates widen neither skew nor insertion.
proc latency {pin {clock core_clk}} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc level_of {name} {
    foreach partition $::partitions {
        if {[string match $partition/* $name]} { return $partition }
    }
    return top
}

proc is_sram {pin} {
    set instance [get_cells -of_objects $pin]
    expr {[get_property [get_lib_cells -of_objects $instance] is_memory] || [string match RM_IHPSG13_* [get_property $instance ref_name]]}
}

proc spread {entries} {
    set sorted [lsort -real -index 1 $entries]
    list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]
}

proc examples {names} {
    set shown [join [lrange $names 0 2] ", "]
    expr {[llength $names] > 3 ? "$shown and [expr {[llength $names] - 3}] more" : $shown}
}

# sinks by the clock that reaches them
# Each pin takes the clocks that the timer propagates to it, because all_registers -clock core_clk
# also returns A_CLK of the two-port SRAMs, which sample_clk clocks.
if {[get_clocks -quiet core_clk] eq ""} { fail "the constraints define no clock core_clk" }
set sinks {}
set unclocked {}
set overlapped {}
foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    switch [llength $clocks] {
        0 { lappend unclocked [get_full_name $pin] }
        1 { dict lappend sinks [lindex $clocks 0] $pin }
        default { lappend overlapped "[get_full_name $pin] ([join $clocks { and }])" }
    }
}
if {[llength $unclocked]} {
    fail "no clock reaches [llength $unclocked] of the sink clock pins: [examples $unclocked]"
}
if {[llength $overlapped]} {
    fail "more than one clock reaches [llength $overlapped] of the sink clock pins: [examples $overlapped]"
}
if {![dict exists $sinks core_clk]} { fail "core_clk reaches no sink" }

# core_clk registers and SRAM clock pins of each level
set registers {}
set srams {}
set all {}
foreach pin [dict get $sinks core_clk] {
    set name [get_full_name $pin]
    set entry [list $name [latency $pin]]
    lappend all $entry
    if {[is_sram $pin]} {
        lappend srams [list [level_of $name] {*}$entry]
    } else {
        dict lappend registers [level_of $name] $entry
    }
}
foreach level [concat top $partitions] {
    if {![dict exists $registers $level]} { fail "no core_clk register in $level" }
}

# other clocks, reported only
set others {}
foreach clock [lsort [dict keys $sinks]] {
    if {$clock eq "core_clk"} continue
    set entries [lmap pin [dict get $sinks $clock] { list [get_full_name $pin] [latency $pin $clock] }]
    dict set others $clock [spread $entries]
}

# taps: the cells that each partition's core_clk pin drives
set taps {}
foreach partition $partitions {
    set net [get_nets -quiet $partition/core_clk]
    if {$net eq ""} { fail "no net core_clk inside $partition" }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        lappend loads [latency $pin]
    }
    if {![llength $loads]} { fail "the core_clk pin of $partition drives no cell" }
    dict set taps $partition [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
}
set tap_values [dict values $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]

lassign [spread $all] earliest latest count
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set insertion [lindex $latest 1]

set report [open $report_path w]
puts $report "Clock arrivals of core_clk over asi_top and four asi_corr, corner $corner"
puts $report "cells $cell_corner, SRAMs $sram_corner, [dict get $corners $corner rc] RC, latency as the mean of early and late arrival"
puts $report ""
puts $report [format "%-12s %10s" tap "ns"]
dict for {partition value} $taps { puts $report [format "%-12s %10.3f" $partition $value] }
puts $report [format "%-12s %10.3f   limit %.3f" spread $tap_spread $tap_spread_limit]
puts $report ""
puts $report [format "%-12s %8s %10s %10s   %s" level registers "earliest" "latest" "latest register"]
foreach level [concat top $partitions] {
    lassign [spread [dict get $registers $level]] first last number
    puts $report [format "%-12s %8d %10.3f %10.3f   %s" $level $number [lindex $first 1] [lindex $last 1] [lindex $last 0]]
}
puts $report ""
puts $report [format "%-12s %10s   %s" level ns "SRAM clock pin"]
foreach entry [lsort -index 0 [lsort -index 1 $srams]] {
    lassign $entry level name value
    puts $report [format "%-12s %10.3f   %s" $level $value $name]
}
if {![llength $srams]} { puts $report "none" }
puts $report ""
puts $report [format "earliest sink %10.3f   %s" [lindex $earliest 1] [lindex $earliest 0]]
puts $report [format "latest sink   %10.3f   %s" [lindex $latest 1] [lindex $latest 0]]
puts $report [format "skew %.3f ns over %d sinks (registers %d, SRAM clock pins %d), limit %.3f" \
    $skew $count [expr {$count - [llength $srams]}] [llength $srams] $skew_limit]
puts $report [format "insertion %.3f ns (limit %.3f), at %s" $insertion $insertion_limit [lindex $latest 0]]
puts $report ""
puts $report "other clocks, not judged"
puts $report [format "%-12s %8s %10s %10s %10s" clock sinks earliest latest spread]
dict for {clock figures} $others {
    lassign $figures first last number
    puts $report [format "%-12s %8d %10.3f %10.3f %10.3f" $clock $number [lindex $first 1] [lindex $last 1] \
        [expr {[lindex $last 1] - [lindex $first 1]}]]
}
if {![dict size $others]} { puts $report "none" }
close $report

set file [open $report_path]
puts -nonewline [read $file]
close $file

set misses {}
if {$tap_spread > $tap_spread_limit} { lappend misses [format "tap spread %.3f ns" $tap_spread] }
if {$skew > $skew_limit} {
    lappend misses [format "skew %.3f ns from %s at %.3f ns to %s at %.3f ns" \
        $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}
if {$insertion > $insertion_limit} { lappend misses [format "insertion %.3f ns at %s" $insertion [lindex $latest 0]] }
if {[llength $misses]} { fail "[join $misses {, }] at $corner (report $report_path)" }
puts "PASS: clock arrivals at $corner, report $report_path"
