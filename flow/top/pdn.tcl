set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl

read_db $::env(BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies; the SRAM periphery and array both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails and TopMetal1 straps in the spine and channels, TopMetal2 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal1 pairs are mirror-symmetric about the die centre, with a gap on the centre line, so
# that the H-tree's feed and its two stubs find equal gaps for the double-width rule (htree_plan.tcl).
set strap_width 2.2
set strap_spacing 3.0
set strap_pitch 25.08
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set first_strap [expr {$centre_x - $strap_pitch / 2.0 - ($strap_width + $strap_spacing) / 2.0 - [$core xMin] / double($dbu)}]
set strap_offset [expr {$first_strap - floor($first_strap / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# Each TopMetal2 pair keeps 5.0 um between its VDD and VSS straps: the kit's recommended rule TM2.bR
# asks that much space beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um.
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: TopMetal2 drops onto their TopMetal1 supply pins
set partitions {}
set flat {}
set turned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "asi_corr"} {
        lappend partitions [$inst getName]
    } elseif {[$inst getOrient] in {R0 R180 MX MY}} {
        lappend flat [$inst getName]
    } else {
        lappend turned [$inst getName]
    }
}
define_pdn_grid -macro -name partitions -instances $partitions
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs by orientation, as in the partition
define_pdn_grid -macro -name sram_flat -instances $flat -halo {2 2 2 2}
add_pdn_stripe -grid sram_flat -layer Metal5 -width 1.8 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_turned -instances $turned -halo {2 2 2 2}
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# the die is fed at both ends of every TopMetal2 strap, on the west and east edges
set die [$block getDieArea]
set feed 10.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
    $term setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach x0 [list [$die xMin] [expr {[$die xMax] - round($feed * $dbu)}]] {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] [expr {$x0 + round($feed * $dbu)}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {!$ends} { fail "no TopMetal2 strap of $net_name reaches both die edges" }
    puts "$net_name fed at $ends strap ends"
}

# the gap on the centre line
set nearest ""
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x}]
            if {$nearest eq "" || abs($edge) < abs($nearest)} { set nearest $edge }
        }
    }
}
set expected [expr {($strap_pitch - 2 * $strap_width - $strap_spacing + $strap_width) / 2.0}]
if {$nearest eq "" || abs(abs($nearest) - $expected) > 0.05} {
    fail "the TopMetal1 strap nearest the die centre is $nearest um from it, not $expected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" }
}
check_supply_pins
check_macros

write_db $::env(BUILD)/3_pdn.odb
