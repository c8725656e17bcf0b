# A core reset asserts at a core_clk edge in each level's own synchronizer. Through the reset tree and
# the registers' asynchronous clear it can move a single-port SRAM's pins anywhere in the next cycle,
# so each SRAM's A_MEN is its request gated by that reset. The check holds the outputs of every core
# reset synchronizer at 0 and asks the timer:
#   1. that A_MEN of each of the 14 single-port SRAMs is then 0;
#   2. that the cell driving A_MEN, through buffers and inverters, has an input held by the reset and
#      a constant output, so A_MEN cannot pulse while the request moves;
#   3. without the case analysis, that the ordinary path from the synchronizers' clock edge through
#      that input meets A_MEN's setup and hold at this corner, so A_MEN is 0 before the next edge;
#   4. that each SRAM's timing view checks its other inputs (write, read, address, data, mask) only
#      while A_MEN is 1, which is what lets them move during the reset.
source [file dirname [info script]]/flat_load.tcl

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} { fail "REPORT is not set" }
set report $::env(REPORT)

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $srams] != 14} { fail "[llength $srams] single-port SRAMs, 14 expected" }
set sources [concat [get_pins -quiet u_reset_ctrl.u_core_reset.stage*/Q] [get_pins -quiet u_reset_ctrl.u_core_hold.stage*/Q] \
    [get_pins -quiet u_corr_*/u_reset_hold.stage*/Q]]
if {[llength $sources] != 12} { fail "[llength $sources] core reset synchronizer outputs, 12 expected" }

# 4. the kit's views, read as text: every setup or hold check of these pins names A_MEN in its condition
proc view_conditions {path} {
    set stream [open $path]
    set pin ""
    set depth 0
    set group_depth -1
    set type ""
    set when ""
    set checks 0
    set bad {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
        if {[regexp {^\s*timing\s*\(} $line]} { set group_depth $depth; set type ""; set when "" }
        regexp {timing_type\s*:\s*"?([a-z_]+)} $line -> type
        regexp {^\s*when\s*:\s*"([^"]*)"} $line -> when
        set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group_depth >= 0 && $depth == $group_depth} {
            set group_depth -1
            if {$type in {setup_rising hold_rising} && [regexp {^A_(WEN|REN|ADDR|DIN|BM)(\[|$)} $pin]} {
                incr checks
                if {![regexp {A_MEN} $when]} { lappend bad "$pin $type when '$when'" }
            }
        }
    }
    close $stream
    if {$depth != 0} { fail "$path: braces do not balance" }
    if {$checks == 0} { fail "$path: no setup or hold check on the write, read, address, data or mask pins" }
    if {[llength $bad]} { fail "$path: [llength $bad] checks do not depend on A_MEN, such as [lindex $bad 0]" }
    return $checks
}
set view_lines {}
foreach library $libraries {
    if {![string match *RM_IHPSG13_1P_* [file tail $library]]} continue
    lappend view_lines [format "%-56s %6d checks, each while A_MEN is 1" [file tail $library] [view_conditions $library]]
}
if {[llength $view_lines] != 3} { fail "[llength $view_lines] single-port SRAM views read, 3 expected" }

# the leaf pin that drives a pin's net
proc driver {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                $edges finish
                return [[$edge from] pin]
            }
        }
        $edges finish
    }
    return ""
}

# 1 and 2, with the synchronizers' outputs held at 0
foreach source $sources { set_case_analysis 0 $source }
set gates {}
foreach sram $srams {
    set name [get_full_name $sram]
    set enable [get_pins -of_objects $sram -filter "lib_pin_name == A_MEN"]
    if {[llength $enable] != 1} { fail "$name has no A_MEN pin" }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} { fail "$name/A_MEN is '$value', not 0, while the core reset is held" }
    # back through buffers and inverters to the gate
    set pin $enable
    for {set step 0} {$step < 16} {incr step} {
        set output [driver $pin]
        if {$output eq ""} { fail "no driver of [get_full_name $pin]" }
        set cell [get_cells -of_objects $output]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set pin $inputs
    }
    if {[llength $inputs] < 2} { fail "$name/A_MEN: no gate within 16 cells" }
    set held {}
    foreach input $inputs {
        if {[sta::pin_sim_logic_value $input] in {0 1}} { lappend held $input }
    }
    if {[sta::pin_sim_logic_value $output] ni {0 1} || ![llength $held]} {
        fail "$name/A_MEN: its gate [get_full_name $cell] ([get_property $cell ref_name]) is not held by the reset"
    }
    dict set gates $name [list [get_full_name $cell] [get_property $cell ref_name] [lmap pin $held {get_full_name $pin}]]
}
foreach source $sources { unset_case_analysis $source }

# 3. ordinary timing, from the synchronizers' clock edge through the held input to A_MEN
set file [open $report w]
puts $file "core reset to A_MEN of the single-port SRAMs, $corner: gate, setup and hold slack (ns) through its held input"
puts $file [format "%-44s %-34s %-18s %8s %8s" SRAM gate cell setup hold]
set worst ""
foreach sram $srams {
    set name [get_full_name $sram]
    lassign [dict get $gates $name] gate ref held
    set enable [get_pins -of_objects $sram -filter "lib_pin_name == A_MEN"]
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -path_delay $kind -from $sources -through [get_pins $held] -to $enable] 0]
        if {$path eq ""} { fail "no $kind path from the core reset synchronizers through $held to $name/A_MEN" }
        lappend slacks [get_property $path slack]
    }
    puts $file [format "%-44s %-34s %-18s %8.3f %8.3f" $name $gate $ref {*}$slacks]
    foreach slack $slacks {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
}
puts $file ""
foreach line $view_lines { puts $file $line }
close $file
puts [read [open $report]]
if {$worst < 0} { fail [format "the core reset reaches an SRAM's A_MEN %.3f ns late at %s, report %s" [expr {-$worst}] $corner $report] }
puts [format "PASS: a core reset holds A_MEN of all 14 single-port SRAMs at 0 through one gate each, with %.3f ns or more of slack at %s; their views check the other pins only while A_MEN is 1; report %s" $worst $corner $report]
