set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl

read_db $::env(BUILD)/2_floorplan.odb

# supplies; the SRAM periphery and array both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The store's VDDARRAY! pins span only 18.9 um across the turned macro, so a VDD strap is centred on them.
# The other turned pins span 38.8 um or more and are crossed at this pitch wherever the straps fall.
set strap_width 2.2
set strap_pitch 25.08
set block [ord::get_db_block]
set store [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_store*u_macro]
set array_box [[[$block findInst $store] findITerm VDDARRAY!] getBBox]
set array_centre [expr {(([$array_box xMin] + [$array_box xMax]) / 2 - [[$block getCoreArea] xMin]) / double([$block getDbUnitsPerMicron])}]
set strap_offset [expr {round(fmod($array_centre - $strap_width / 2, $strap_pitch) * 100) / 100.0}]

# core grid: rails and the TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 3.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs by orientation: upright Metal4 supply pins are crossed by Metal5, quarter-turned ones by TopMetal1
set flat {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R0 R180 MX MY}} { lappend flat [$inst getName] } else { lappend turned [$inst getName] }
}
define_pdn_grid -macro -name sram_flat -instances $flat -halo {2 2 2 2}
add_pdn_stripe -grid sram_flat -layer Metal5 -width 1.8 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_turned -instances $turned -halo {2 2 2 2}
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# Metal5 straps over rail pairs, one pair every 16 rows
# pdngen takes a Metal5 strap of the same net as an obstruction in the rail's stack to TopMetal1 and
# drops the stack (PDN-0179), and a Metal1 to Metal5 connect runs one via the whole length of the
# rail, across every Metal2 and Metal4 track. The straps are drawn after pdngen instead, each exactly
# over a rail of its own net, and reach the rail and TopMetal1 through the stacks at the crossings.
set m5_width 0.9
set m5_pitch 60.48
set m5_offset 30.24
set row_height 3.78
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core_bottom [[$block getCoreArea] yMin]
set half_width [expr {round($m5_width * $dbu / 2)}]
set pitch [expr {round($m5_pitch * $dbu)}]
set m5_straps 0
foreach net_name {VSS VDD} shift {0 1} {
    set base [expr {$core_bottom + round(($m5_offset + $shift * $row_height) * $dbu)}]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set rails {}
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre < $base || ($centre - $base) % $pitch} continue
        lappend rails [list [$box xMin] $centre [$box xMax]]
    }
    foreach rail $rails {
        lassign $rail x0 centre x1
        odb::dbSBox_create $swire $metal5 $x0 [expr {$centre - $half_width}] $x1 [expr {$centre + $half_width}] STRIPE
        incr m5_straps
    }
}
if {!$m5_straps} { fail "no rail lies under a Metal5 strap position" }
puts "metal5 straps $m5_straps"

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" }
}
check_supply_pins
check_macros

write_db $::env(BUILD)/3_pdn.odb
