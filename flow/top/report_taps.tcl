set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl
source $here/htree_plan.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
read_db $::env(BUILD)/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $here/../common/rc.tcl

# extracted parasitics where the views have them, else the placement estimate
set spef $::env(BUILD)/views/asi_top_$corner.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(BUILD)/$stage.odb]} {
    read_spef $spef
    set source "extracted, [file tail $spef]"
} else {
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    set source "placement estimate"
}
report_worst_slack -max

set limit 0.150
set lines [list "$corner corner ($stage, $source)" [format "%-12s %10s %10s" tap "early ns" "late ns"]]
set late {}
foreach name {sw se nw ne} {
    set pin [get_pins u_corr_$name/core_clk]
    set early [get_property $pin arrival_min_rise]
    set latest [get_property $pin arrival_max_rise]
    lappend late $latest
    lappend lines [format "%-12s %10.3f %10.3f" u_corr_$name $early $latest]
}
set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
lappend lines [format "spread of the late arrivals %.3f ns, limit %.3f ns: %s" $spread $limit [expr {$spread <= $limit ? "met" : "MISSED"}]]
lappend lines [format "mean arrival at the top's own core_clk registers %.3f ns" [mean_clock_arrival core_clk]] ""

# branch layers as routed
lassign [htree_layers] misses layer_lines
lappend lines "H-tree branches as routed ($stage)" {*}$layer_lines
lappend lines [format "wires off their planned layer or rule: %d" $misses] ""

set file [open $::env(REPORT) a]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$spread > $limit} { fail "tap spread [format %.3f $spread] ns at $corner" }
if {$misses} { fail "$misses H-tree wires off their planned layer or rule" }
