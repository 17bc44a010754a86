# Minicoy-ICE functional mode, in ps and fF

# clocks
set clk_period 1017.25
set pclk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off in functional mode. The shift paths are still timed through
# the scan flops' unconditional SI checks.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# FFT tones, west
set_input_delay {*}$clk_outside -max 458 [get_ports {fft_*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fft_*}]

# channel estimates, north
set est_inputs [get_ports {est_valid est_data* est_subband* est_prb* est_port* est_last}]
set_input_delay {*}$clk_outside -max 509 $est_inputs
set_input_delay {*}$clk_outside -min 0 $est_inputs
set_output_delay {*}$clk_outside -max 509 [get_ports est_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports est_ready]

# whitened channels, east
set wht_outputs [get_ports {wht_valid wht_data* wht_subband* wht_prb* wht_port* wht_last wht_epoch}]
set_output_delay {*}$clk_outside -max 407 $wht_outputs
set_output_delay {*}$clk_outside -min 0 $wht_outputs
set_input_delay {*}$clk_outside -max 407 [get_ports wht_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports wht_ready]

# APB and interrupt, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports carry no data in this mode. Chains 0 to 6 are on clk and chain 7
# on pclk, and each port keeps half of its clock period outside.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {$clk_period / 2}] $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max [expr {$clk_period / 2}] $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$pclk_outside -max [expr {$pclk_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max [expr {$pclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers, so only
# the wire to the first stage is bounded and its hold check is dropped. The
# zero input delay ties each to its own clock, so that the first stage is a
# timed endpoint under the bound.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The clocks are asynchronous. Every crossing is a synchronized handshake with
# held data, so each path is bounded to less than one clk period and has no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
