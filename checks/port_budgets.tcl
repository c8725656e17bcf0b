source [file dirname [info script]]/flat_load.tcl

set budget_sdc [input BUDGET_SDC]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/port_budgets_$corner.txt"}]
file mkdir [file dirname $report_path]
file delete -force $report_path

# The partition's constraints are read by stand-ins for the commands that they use, so that every
# budget comes from the file itself. Any other command fails the check.
interp create budget_reader
foreach command {set_timing_derate set_case_analysis set_driving_cell set_load} {
    budget_reader alias $command budget_ignore
}
proc budget_ignore {args} {}
budget_reader alias get_ports budget_patterns
budget_reader alias get_clocks budget_patterns
budget_reader alias all_inputs budget_all inputs
budget_reader alias all_outputs budget_all outputs
budget_reader alias source budget_source
budget_reader alias at_mean_arrival budget_reference
budget_reader alias create_clock budget_clock
budget_reader alias set_clock_uncertainty budget_uncertainty
budget_reader alias set_input_delay budget_delay input
budget_reader alias set_output_delay budget_delay output
budget_reader alias unknown budget_unknown
proc budget_patterns {patterns} { return $patterns }
proc budget_all {kind} { return "all_$kind" }
proc budget_unknown {args} { error "unexpected command in the partition constraints: [lindex $args 0]" }
proc budget_source {path} {
    if {[file tail $path] ne "sdc.tcl"} { error "the partition constraints source $path" }
}
proc budget_reference {clock} { return [list -clock $clock] }
proc option_value {arguments option} {
    set index [lsearch -exact $arguments $option]
    if {$index < 0} { return "" }
    return [lindex $arguments [expr {$index + 1}]]
}
proc budget_clock {args} {
    set ::budget_clocks([option_value $args -name]) [option_value $args -period]
}
proc budget_uncertainty {args} {
    set value [lindex $args end-1]
    foreach side {-setup -hold} {
        if {$side in $args} { set ::budget_uncertainty($side) $value }
    }
}
# each entry: direction, min or max, value, port patterns
set budgets {}
proc budget_delay {direction args} {
    set ports [lindex $args end]
    set value [lindex $args end-1]
    set options [lrange $args 0 end-2]
    set clock [option_value $options -clock]
    set sides {}
    foreach option $options {
        if {$option in {-max -min}} { lappend sides [string range $option 1 end] }
        if {$option in {-add_delay -rise -fall -clock_fall -network_latency_included -source_latency_included}} {
            error "$option in a $direction delay, which this check does not read"
        }
    }
    if {$clock ne "core_clk"} { error "a $direction delay counted from '$clock', not core_clk" }
    if {![llength $sides]} { set sides {min max} }
    foreach side $sides { lappend ::budgets [list $direction $side $value $ports] }
}
set source [open $budget_sdc]
set text [read $source]
close $source
if {[catch {budget_reader eval $text} message]} { fail "$budget_sdc: $message" }
interp delete budget_reader
if {![info exists budget_clocks(core_clk)]} { fail "$budget_sdc creates no clock core_clk" }
foreach side {-setup -hold} {
    if {![info exists budget_uncertainty($side)]} { fail "$budget_sdc sets no $side uncertainty" }
}
set period $budget_clocks(core_clk)
set flat_period [get_property [get_clocks core_clk] period]
if {abs($flat_period - $period) > 1e-6} {
    fail "core_clk has a period of $period ns in $budget_sdc but $flat_period ns in $sdc"
}

# the budget of one port, as the last matching delay sets it
proc budget_of {port direction side} {
    set found ""
    foreach entry $::budgets {
        lassign $entry entry_direction entry_side value patterns
        if {$entry_direction ne $direction || $entry_side ne $side} continue
        if {$patterns eq "all_${direction}s"} { set found $value; continue }
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set found $value }
        }
    }
    return $found
}

# Reference of each copy: the mean clock arrival at its core_clk registers, as the constraints count
# budgets, taken on the side of the analysis. A delay given with -reference_pin (at_mean_arrival) is timed
# from the reference register's late arrival in max paths and from its early arrival in min paths, inputs
# and outputs alike: in the partition's own shift-mode timing, the input external delay of scan_in[7]
# starts at 3.016 ns, the early arrival at its reference register (3.016 early, 3.333 late), and the
# output external delay of scan_out[4] counts from 43.333 ns, the next edge plus the late arrival. So a
# copy's max figures count from the mean late arrival at its registers and its min figures from the mean
# early arrival. SRAM clock pins do not count.
proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}
foreach partition $partitions {
    set sum_early 0.0
    set sum_late 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $partition/* $name]} continue
        set instance [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} continue
        set early [pin_value $pin arrival_min_rise]
        set late [pin_value $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { fail "no core_clk arrival at $name" }
        set sum_early [expr {$sum_early + $early}]
        set sum_late [expr {$sum_late + $late}]
        incr count
    }
    if {!$count} { fail "no core_clk register in $partition" }
    set reference($partition,min) [expr {$sum_early / $count}]
    set reference($partition,max) [expr {$sum_late / $count}]
}

# leaf pins on the partition's side of a port
proc inner_pins {partition port direction} {
    set net [get_nets -quiet $partition/$port]
    if {$net eq ""} { fail "no net $port inside $partition" }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {![string match $partition/* [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq $direction} { lappend found $pin }
    }
    return $found
}

# An input is measured at the first cells inside the copy and an output at the cell that drives it, so
# the short route between the pin and that cell counts against the top. An output's figure is the
# delay that the outside takes: for setup the period less the setup uncertainty and the required time
# at the driver after the reference, for hold the reference and the hold uncertainty less the hold
# required time. Only transitions that end in a timing check count.
proc measure {partition port direction} {
    set early_ref $::reference($partition,min)
    set late_ref $::reference($partition,max)
    set result [dict create max untimed min untimed note ""]
    if {$direction eq "input"} {
        set loads [inner_pins $partition $port input]
        if {![llength $loads]} { return [dict create max unread min unread note ""] }
        foreach pin $loads {
            foreach rf {rise fall} {
                foreach side {max min} {
                    set arrival [pin_value $pin arrival_${side}_$rf]
                    if {$arrival eq "" || [pin_value $pin slack_${side}_$rf] eq ""} continue
                    set value [expr {$arrival - $::reference($partition,$side)}]
                    set old [dict get $result $side]
                    if {$old eq "untimed" || ($side eq "max" ? $value > $old : $value < $old)} { dict set result $side $value }
                }
            }
        }
        return $result
    }
    set drivers [inner_pins $partition $port output]
    if {[llength $drivers] != 1} { fail "$partition/$port has [llength $drivers] drivers inside" }
    set driver [lindex $drivers 0]
    foreach rf {rise fall} {
        set arrival [pin_value $driver arrival_max_$rf]
        set slack [pin_value $driver slack_max_$rf]
        if {$arrival ne "" && $slack ne ""} {
            set value [expr {$::period - $::budget_uncertainty(-setup) - ($arrival + $slack - $late_ref)}]
            set old [dict get $result max]
            if {$old eq "untimed" || $value > $old} { dict set result max $value }
        }
        set arrival [pin_value $driver arrival_min_$rf]
        set slack [pin_value $driver slack_min_$rf]
        if {$arrival ne "" && $slack ne ""} {
            set value [expr {$early_ref + $::budget_uncertainty(-hold) - ($arrival - $slack)}]
            set old [dict get $result min]
            if {$old eq "untimed" || $value < $old} { dict set result min $value }
        }
    }
    # a driver that also feeds cells inside the copy takes its required time from them too
    set others [llength [inner_pins $partition $port input]]
    if {$others} { dict set result note "its driver also feeds $others cells inside, so its figure may be pessimistic" }
    return $result
}

# groups: name, port patterns, direction
set groups {
    smp_* {smp_*} input
    hyp_* {hyp_*} input
    rst_n {rst_n} input
    res_in_* {res_in_*} input
    ring_in_* {ring_in_*} input
    scan_in {scan_in*} input
    res_out_* {res_out_*} output
    ring_out_* {ring_out_*} output
    scan_out {scan_out*} output
}
# The first copy's result input is tied inactive at the top, and the hypothesis bits that the lanes do
# not use (the satellite number and the zero bits) reach no cell.
set tied {u_corr_sw res_in_*}
set unread_expected {}
foreach bit {40 41 42 43 44 45 46 47 58 59 60 61 62} { lappend unread_expected "hyp_data\[$bit\]" }

# In functional mode scan_en is held at 0, so the chains carry nothing and the partition's scan budgets
# there are token figures that only keep the ports timed. Those rows are measured and printed, and the
# scan budgets are judged in shift mode, where the chains carry data.
set mode [expr {[string match *shift* [file tail $budget_sdc]] ? "shift" : "func"}]
set unjudged [expr {$mode eq "func" ? {scan_in scan_out} : {}}]

set rows {}
set misses {}
set faults {}
set notes {}
set untimed {}
set unread {}
foreach {group patterns direction} $groups {
    foreach side {max min} {
        set budget ""
        set row [list $group $direction $side]
        set worst ""
        set worst_copy ""
        foreach partition $partitions {
            set value ""
            set pins 0
            foreach pattern $patterns {
                foreach pin [get_pins -quiet $partition/$pattern] {
                    if {[get_property $pin direction] ne $direction} continue
                    incr pins
                    set port [lindex [split [get_full_name $pin] /] end]
                    set port_budget [budget_of $port $direction $side]
                    if {$port_budget eq ""} { lappend faults "$partition/$port has no $side $direction delay in $budget_sdc"; continue }
                    if {$budget eq ""} {
                        set budget $port_budget
                    } elseif {$port_budget != $budget} {
                        lappend faults "$group mixes budgets $budget and $port_budget ($port)"
                    }
                    set measured [measure $partition $port $direction]
                    set figure [dict get $measured $side]
                    if {[dict get $measured note] ne ""} { lappend notes "$partition/$port: [dict get $measured note]" }
                    if {$figure eq "unread"} {
                        if {$port ni $::unread_expected} { lappend faults "$partition/$port reaches no cell inside" }
                        if {$side eq "max"} { lappend unread $partition/$port }
                        continue
                    }
                    if {$figure eq "untimed"} {
                        if {[list $partition $group] ne $tied} { lappend untimed "$partition/$port $side" }
                        continue
                    }
                    if {$value eq "" || ($side eq "max" ? $figure > $value : $figure < $value)} { set value $figure }
                }
            }
            if {!$pins} { fail "no $direction pin $patterns on $partition" }
            if {$value eq ""} {
                lappend row [expr {[list $partition $group] eq $tied ? "tied" : "untimed"}]
                continue
            }
            lappend row [format %.3f $value]
            if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
                set worst_copy $partition
            }
        }
        if {$budget eq ""} { fail "no $side budget for $group in $budget_sdc" }
        set row [linsert $row 3 [format %.3f $budget]]
        if {$worst eq ""} {
            lappend row - - untimed
            lappend rows $row
            continue
        }
        set margin [expr {$side eq "max" ? $budget - $worst : $worst - $budget}]
        set verdict [expr {$margin < -1e-9 ? "MISSED" : "met"}]
        if {$group in $unjudged} { set verdict "not judged ($verdict)" }
        lappend row $worst_copy [format %.3f $margin] $verdict
        lappend rows $row
        if {$group in $unjudged} continue
        foreach partition $partitions value [lrange $row 4 7] {
            if {![string is double -strict $value]} continue
            set copy_margin [expr {$side eq "max" ? $budget - $value : $value - $budget}]
            if {$copy_margin < -1e-9} {
                lappend misses [format "%s %s %s: %s measures %.3f ns against a budget of %.3f ns" \
                    $group $direction $side $partition $value $budget]
            }
        }
    }
}

set lines {}
lappend lines "Partition port budgets against flat timing, corner $corner, $budget_sdc"
lappend lines "cells $cell_corner, SRAMs $sram_corner, [dict get $corners $corner rc] RC, 5% OCV, CRPR, $sdc"
lappend lines "top $top_netlist, $top_spef"
lappend lines "partition $corr_netlist, $corr_spef"
lappend lines [format "core_clk period %.3f ns, setup uncertainty %.3f ns, hold uncertainty %.3f ns" \
    $period $budget_uncertainty(-setup) $budget_uncertainty(-hold)]
lappend lines ""
lappend lines "Reference of each copy: mean core_clk arrival at its registers, early for min figures and late for max figures, ns"
foreach partition $partitions {
    lappend lines [format "  %-10s early %8.3f  late %8.3f" $partition $reference($partition,min) $reference($partition,max)]
}
lappend lines ""
lappend lines "input: arrival at the first cells inside the copy after the reference (max no later than the budget, min no earlier)"
lappend lines "output: delay that the outside takes, from the required time at the copy's driver (max no more than the budget, min no less)"
lappend lines ""
lappend lines [format "%-11s %-6s %-4s %8s %10s %10s %10s %10s  %-10s %8s  %s" group dir side budget {*}$partitions "worst" margin verdict]
foreach row $rows { lappend lines [format "%-11s %-6s %-4s %8s %10s %10s %10s %10s  %-10s %8s  %s" {*}$row] }
lappend lines ""
foreach note [lsort -unique $notes] { lappend lines "note: $note" }
if {[llength $unjudged]} { lappend lines "note: [join $unjudged { and }] are not judged in $mode mode, where scan_en is held at 0 and the chains carry nothing; shift mode judges them" }
if {[llength $unread]} {
    set names [lsort -dictionary -unique [lmap pin $unread { lindex [split $pin /] end }]]
    lappend lines "note: [llength $unread] input pins reach no cell, as expected, [llength $names] on each copy: [join $names {, }]"
}
if {[llength $untimed]} { lappend lines "note: [llength $untimed] pin figures end in no timing check and are left out: [join [lrange $untimed 0 19] {, }][expr {[llength $untimed] > 20 ? ", ..." : ""}]" }
foreach miss $misses { lappend lines "missed: $miss" }
foreach fault $faults { lappend lines "fault: $fault" }

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $faults]} { fail "[llength $faults] ports could not be judged, first: [lindex $faults 0] (report $report_path)" }
if {[llength $misses]} { fail "[llength $misses] budgets missed at $corner, $mode mode: [join $misses {; }] (report $report_path)" }
puts "PASS: every copy meets the partition port budgets at $corner, $mode mode, report $report_path"
