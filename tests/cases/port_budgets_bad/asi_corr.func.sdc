create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds scan shift off and keeps the reset synchronizers of the top in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# sample broadcast, dispatch, reset and test controls from the spine centre
set central [get_ports {hyp_* rst_n scan_en test_mode}]
set_input_delay {*}$core -max 2.5 $central
set_input_delay {*}$core -min 0.0 $central

# The sample broadcast is given 0.5 ns after the mean clock arrival, which its route of about 0.9 mm
# from the spine centre cannot meet in any placement.
set_input_delay {*}$core -max 0.5 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# result chain and ring from the neighbour
set hops_in [get_ports {res_in_* ring_in_*}]
set_input_delay {*}$core -max 2.3 $hops_in
# the negative minimum puts the hop's hold margin for clock variation and tap spread inside this partition
set_input_delay {*}$core -min -0.45 $hops_in

# result chain and ring to the neighbour
set hops_out [get_ports {res_out_* ring_out_*}]
set_output_delay {*}$core -max 5.7 $hops_out
set_output_delay {*}$core -min 0.0 $hops_out

# scan chains
set_input_delay {*}$core -max 3.571 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
# chain outputs carry nothing in functional mode, so a token budget only keeps them timed
set_output_delay {*}$core -max 0.714 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
