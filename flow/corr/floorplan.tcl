set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "expected one $master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# macro plan: outer south edge, outer west edge, channel edge, all with pins towards the lanes
set code0 [find_macro *u_code0* RM_IHPSG13_1P_256x64_c2_bm_bist]
set code1 [find_macro *u_code1* RM_IHPSG13_1P_256x64_c2_bm_bist]
set store [find_macro *u_store* RM_IHPSG13_1P_64x64_c2_bm_bist]
set long [micron [[$code0 getMaster] getWidth]]
set code_short [micron [[$code0 getMaster] getHeight]]
set store_short [micron [[$store getMaster] getHeight]]

# keep-outs as {left bottom right top}, nothing on the core edge
set code0_halo [list 0 0 $halo_free_side $halo_pin_side]
set code1_halo [list 0 0 $halo_pin_side $halo_free_side]
set store_halo [list $halo_pin_side 0 0 $halo_free_side]

# outline: the cells with their scan flops at the target share of what the macros and keep-outs leave
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twin [$master getName]]} { set master [$db findMaster [dict get $scan_twin [$master getName]]] }
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set kept_out 0.0
set macro_area 0.0
foreach {across up halo} [list $long $code_short $code0_halo $code_short $long $code1_halo $store_short $long $store_halo] {
    lassign $halo left bottom right top
    set kept_out [expr {$kept_out + ($across + $left + $right) * ($up + $bottom + $top)}]
    set macro_area [expr {$macro_area + $across * $up}]
}

# utilization as the plan states it: cells and SRAMs over the core
set side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set site_width 0.48
set row_height 3.78
set width [expr {ceil($side / $site_width) * $site_width}]
set height [expr {ceil($side / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f, cell density outside the keep-outs %.3f" \
    $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}] \
    [expr {$cell_area / ($width * $height - $kept_out)}]]

# a margin keeps the rails off the die edge, so that the supply pins are the TopMetal1 straps alone
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] -site CoreSite
source $here/../common/tracks.tcl
source $here/../common/rc.tcl

# macros, flush with the core edge
# place_macro checks a quarter-turned macro against the core with its unturned size, so odb places them
proc place_fixed {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
place_fixed $code0 $margin_x $margin_y MX
place_fixed $code1 $margin_x [expr {$margin_y + $code_short + $halo_pin_side}] R90
place_fixed $store [expr {$margin_x + $width - $store_short}] $margin_y R270
foreach inst [list $code0 $code1 $store] halo [list $code0_halo $code1_halo $store_halo] {
    set box [$inst getBBox]
    lassign $halo left bottom right top
    set x0 [expr {[micron [$box xMin]] - $left}]
    set y0 [expr {[micron [$box yMin]] - $bottom}]
    set x1 [expr {[micron [$box xMax]] + $right}]
    set y1 [expr {[micron [$box yMax]] + $top}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    puts [format "macro %s %s at (%.2f %.2f), keep-out (%.2f %.2f) (%.2f %.2f)" \
        [$inst getName] [$inst getOrient] [micron [$box xMin]] [micron [$box yMin]] $x0 $y0 $x1 $y1]
}
check_macros

# rows under the macros go; the kit has no tap or end cap cells
cut_rows

# pins in a row along one edge, each on a track of its layer
proc place_pin_row {ports edge first step layer} {
    set pitch [expr {$edge in {N S} ? 0.48 : 0.42}]
    set position $first
    foreach port $ports {
        set snapped [expr {round($position / $pitch) * $pitch}]
        switch $edge {
            N { set location [list $snapped $::die_height]; set size {0.2 1.0} }
            E { set location [list $::die_width $snapped]; set size {1.0 0.2} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -unique -dictionary $names]
}

# central group on the spine edge, clock in the middle
set central [lsearch -all -inline -not -exact [port_names $central_pins] core_clk]
set half [expr {[llength $central] / 2}]
set step 1.92
set centre [expr {$die_width - $central_pin_offset}]
set ordered [concat [lrange $central 0 [expr {$half - 1}]] core_clk [lrange $central $half end]]
place_pin_row $ordered N [expr {$centre - $half * $step}] $step $pin_layer_north

# chain and ring on the spine edge at the channel corner, so that every hop between partitions
# crosses the channel's mouth or the spine and none runs along a channel
set corner [port_names $corner_pins]
set step 1.44
set first [expr {$die_width - 20.0 - [llength $corner] * $step}]
if {$first < $die_width - $corner_pin_span} { fail "chain and ring pins do not fit within $corner_pin_span um of the corner" }
if {$first < $centre + $half * 1.92 + 20.0} { fail "chain and ring pins run into the central group" }
place_pin_row $corner N $first $step $pin_layer_north

set unplaced [llength [lsearch -all -inline -not -exact [lmap term [$block getBTerms] {$term getFirstPinPlacementStatus}] FIRM]]
if {$unplaced} { fail "$unplaced ports left unplaced" }

# scan flops before the power grid: scan_replace crashes on IHP once the grid exists
scan_replace

write_db $::env(BUILD)/2_floorplan.odb
