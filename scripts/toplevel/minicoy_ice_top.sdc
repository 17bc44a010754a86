# Minicoy-ICE top-level check, functional mode, in ps and fF

# clocks
set clk_period 1017.25
set pclk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# The neighbours' registers are on virtual clocks, which the top's tree
# delivers at the block's mean register arrival, where the hand-off budgets
# count from. Their latency is set per corner by clock_arrival_CORNER.sdc.
create_clock -name clk_top -period $clk_period
create_clock -name pclk_top -period $pclk_period
set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
# The clock ports get the driver too, because the block's budgets and mean
# arrival were timed with it on every input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# FFT tones, west
set_input_delay -clock clk_top -max 458 [get_ports {fft_*}]
set_input_delay -clock clk_top -min 0 [get_ports {fft_*}]

# channel estimates, north
set est_inputs [get_ports {est_valid est_data* est_subband* est_prb* est_port* est_last}]
set_input_delay -clock clk_top -max 509 $est_inputs
set_input_delay -clock clk_top -min 0 $est_inputs
set_output_delay -clock clk_top -max 509 [get_ports est_ready]
set_output_delay -clock clk_top -min 0 [get_ports est_ready]

# whitened channels, east
set wht_outputs [get_ports {wht_valid wht_data* wht_subband* wht_prb* wht_port* wht_last wht_epoch}]
set_output_delay -clock clk_top -max 407 $wht_outputs
set_output_delay -clock clk_top -min 0 $wht_outputs
set_input_delay -clock clk_top -max 407 [get_ports wht_ready]
set_input_delay -clock clk_top -min 0 [get_ports wht_ready]

# APB and interrupt, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay -clock pclk_top -max 2500 $apb_inputs
set_input_delay -clock pclk_top -min 0 $apb_inputs
set_output_delay -clock pclk_top -max 2500 $apb_outputs
set_output_delay -clock pclk_top -min 0 $apb_outputs

# scan, chains 0 to 6 on clk and 7 on pclk, half a period outside
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_top -max [expr {$clk_period / 2}] $scan_clk_inputs
set_input_delay -clock clk_top -min 0 $scan_clk_inputs
set_output_delay -clock clk_top -max [expr {$clk_period / 2}] $scan_clk_outputs
set_output_delay -clock clk_top -min 0 $scan_clk_outputs
set_input_delay -clock pclk_top -max [expr {$pclk_period / 2}] [get_ports {scan_in[7]}]
set_input_delay -clock pclk_top -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock pclk_top -max [expr {$pclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay -clock pclk_top -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and presetn are asynchronous and enter synchronizers, so only the
# wire to the first stage is bounded and its hold check is dropped, as in the
# block. The bound keeps the clock latency, unlike the block's, because the
# timing model folds the insertion delay into its arcs. Launched at the mean
# arrival, the bound then differs from the block's by the first stage's
# distance from the mean, a few ps.
set_input_delay -clock clk_top 0 [get_ports rst_n]
set_input_delay -clock pclk_top 0 [get_ports presetn]
set_max_delay 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
