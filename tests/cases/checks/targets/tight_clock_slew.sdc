# Clocks of netlist.v with a clock slew limit that the leaf buffer breaks, in ps

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_max_transition -clock_path 5 [all_clocks]
set_input_delay -clock clk 100 [get_ports {fft_valid est_valid wht_ready}]
set_output_delay -clock clk 100 [get_ports {est_ready wht_valid}]
set_input_delay -clock pclk 100 [get_ports apb_psel]
set_output_delay -clock pclk 100 [get_ports apb_pready]
set_load 5 [all_outputs]
