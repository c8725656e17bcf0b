create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay -clock core_clk -max 2.0 [get_ports in_valid]
set_input_delay -clock core_clk -min 0.5 [get_ports in_valid]
set_output_delay -clock core_clk -max 2.0 [get_ports out_valid]
set_output_delay -clock core_clk -min 0.0 [get_ports out_valid]
