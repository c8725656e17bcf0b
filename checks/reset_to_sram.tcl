# A core reset asserts at a core_clk edge in each level's own synchronizer. From that edge, through
# the reset tree and the registers' asynchronous clear, every pin of a single-port SRAM must settle
# before the setup time of the next edge, or it moves inside that edge's window. The timer follows
# those paths once preset and clear arcs are enabled.
set sta_preset_clear_arcs_enabled 1
source [file dirname [info script]]/flat_load.tcl

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sources [concat [get_pins -quiet u_reset_ctrl.u_core_hold.stage*/Q] [get_pins -quiet u_corr_*/u_reset_hold.stage*/Q]]
if {[llength $srams] != 14} { fail "[llength $srams] single-port SRAMs, 14 expected" }
if {[llength $sources] != 10} { fail "[llength $sources] reset synchronizer outputs, 10 expected" }
set pins {}
foreach sram $srams {
    foreach pattern {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
        foreach pin [get_pins -quiet -of_objects $sram -filter "lib_pin_name =~ $pattern"] { lappend pins $pin }
    }
}

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} { fail "REPORT is not set" }
set report $::env(REPORT)
file mkdir [file dirname $report]
set file [open $report w]
puts $file "core reset from its synchronizers' clock edge to the single-port SRAMs' pins, $corner"
puts $file [format "%-56s %9s" "SRAM" "slack ns"]
set worst ""
foreach sram $srams {
    set sram_pins [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] "[get_full_name $sram]/*"]
    set path [lindex [find_timing_paths -path_delay max -from $sources -to [get_pins $sram_pins]] 0]
    if {$path eq ""} { fail "no reset path to [get_full_name $sram]" }
    set slack [get_property $path slack]
    puts $file [format "%-56s %9.3f" [get_full_name $sram] $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $file
puts [read [open $report]]
if {$worst < 0} { fail [format "a core reset moves an SRAM pin %.3f ns past the next edge's setup time at %s, report %s" [expr {-$worst}] $corner $report] }
puts [format "PASS: every SRAM pin settles %.3f ns or more before the next edge's setup time at %s, report %s" $worst $corner $report]
