# Fill and the final database. LEVEL names the level (corr or top). Reads 7_eco.odb, or FINISH_FROM.
set here [file dirname [info script]]
source $here/../$::env(LEVEL)/config.tcl
source $here/views.tcl
source $here/checks.tcl

read_db $::env(BUILD)/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_eco"}].odb

# Fill cells only: the kit's decap cells break M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# checks that stop the stage
check_supply_pins
check_macros
set antennas [check_antennas]
if {$antennas} { fail "$antennas antenna violations" }

report_design_area
write_db $::env(BUILD)/8_final.odb
write_def $::env(BUILD)/8_final.def
