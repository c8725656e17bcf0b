set here [file dirname [info script]]
source $here/../$::env(LEVEL)/config.tcl
source $here/checks.tcl
source $here/corners.tcl

read_db $::env(BUILD)/8_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {slow fast} {
    set spef $::env(BUILD)/views/${design}_$corner.spef
    if {![file readable $spef]} { fail "no extracted parasitics $spef" }
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_path $::env(BUILD)/reports/sram_reads.txt

proc worst {values} {
    set numbers [lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]} }]
    if {![llength $numbers]} { return "" }
    return [tcl::mathfunc::min {*}$numbers]
}

proc position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { fail "no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    list $x $y
}

# every SRAM clock pin on core_clk, its arrival, its read and the hold at its inputs
sta::worst_slack_cmd max
set lines {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach clock_iterm [$inst getITerms] {
        set port [[$clock_iterm getMTerm] getName]
        if {![string match *_CLK $port]} continue
        set pin [get_pins [$inst getName]/$port]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times core_clk slow]} continue
        set side [string index $port 0]

        # read: the data outputs of this port and the registers that they drive
        set read_slack {}
        set farthest 0
        set registers 0
        foreach iterm [$inst getITerms] {
            if {![string match ${side}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lappend read_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            lassign [position $iterm] x0 y0
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                lassign [position $load] x1 y1
                set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
                if {$distance > $farthest} { set farthest $distance }
                incr registers
            }
        }

        # hold at the port's inputs
        set hold {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [$mterm getName] eq $port} continue
            if {![string match ${side}_* [$mterm getName]]} continue
            lappend hold [get_property [get_pins [$inst getName]/[$mterm getName]] slack_min]
        }
        set read [worst $read_slack]
        set input_hold [worst $hold]
        if {$read eq "" || $input_hold eq ""} { fail "no timed read or input of [$inst getName]/$port" }
        lappend lines [format "%-34s %-6s %8.3f %8.3f %8.3f %8.3f %6d %8.1f" [$inst getName] $port \
            [expr {1e9 * [dict get $times core_clk slow]}] [expr {1e9 * [dict get $times core_clk fast]}] \
            $read $input_hold $registers $farthest]
    }
}
if {![llength $lines]} { fail "no SRAM clock pin on core_clk in $design" }

set report [open $report_path w]
puts $report "SRAM reads of $design at [file normalize $::env(BUILD)/8_final.odb], extracted parasitics of its views"
puts $report "arrival at slow and fast in ns, worst read (setup) slack and worst input hold slack over both corners in ns, output loads and the farthest in um from its pin"
puts $report ""
puts $report [format "%-34s %-6s %8s %8s %8s %8s %6s %8s" SRAM clock slow fast read hold loads farthest]
foreach line [lsort $lines] { puts $report $line }
close $report
set file [open $report_path]
puts -nonewline [read $file]
close $file
