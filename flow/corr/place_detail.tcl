set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/views.tcl
source $here/../common/checks.tcl
source $here/../common/fanout.tcl
source $here/../common/mirror.tcl

read_db $::env(BUILD)/4_place_global.odb
read_constraints $::env(SDC)
source $here/../common/rc.tcl
# buf_1 is left out of repair: on the extracted partition its fanout buffers took about 1 ns each
# on their wires (run b5)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# tie nets split to the fanout limit, port buffers, electrical repair, then the scan enable and
# test mode nets with their case analysis lifted
split_tie_nets 8
place_sram_output_loads $halo_pin_side
estimate_parasitics -placement
buffer_ports
repair_design
repair_test_fanout

# setup repair with cloning: the worst paths left are select lines of wide selections that cross the
# partition, where a cloned driver beats a buffer chain (-0.47 to -0.10 ns on the partition)
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -max_passes 6
global_connect

detailed_placement
mirror_for_wire_length
check_placement -verbose

# checks that stop the stage
check_macros
check_supply_pins
check_constrained

# reports
set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_place_setup.rpt
report_tns > $reports/5_place_tns.rpt
report_wns >> $reports/5_place_tns.rpt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt

write_db $::env(BUILD)/5_place_detail.odb
write_def $::env(BUILD)/5_place_detail.def
