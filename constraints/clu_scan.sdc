# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# scan shift
# scan_en is held high for the whole shift, so only the scan paths through
# the flops' scan inputs are timed.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# ports on clk, a fifth of the shift period
set core_inputs [get_ports {rst_n tower_valid tower_data[*] tower_last cluster_ready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {tower_ready cluster_valid cluster_data[*] cluster_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on pclk, a fifth of the shift period
set config_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set config_outputs [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_input_delay {*}$config -max 2000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 2000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# crossings from pclk to clk
# clk and pclk stay asynchronous in shift. Each synchronizer's first stage and
# each bundle register that the core takes under the request handshake keeps
# the functional bound, and their hold checks against the other clock are
# meaningless.
set into_core [get_pins {
  u_cdc/u_apb_alive/first_stage*/D
  u_cdc/u_config_request/first_stage*/D
  u_cdc/u_status_acknowledge/first_stage*/D
  u_cdc/config_threshold*/D
  u_cdc/config_sharpness*/D
}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks pclk] -to $into_core

# crossings from clk to pclk
# The same bound holds for the pclk end: the synchronizers' first stages and
# the status registers, which take the held status bundle under the handshake.
set into_config [get_pins {
  u_cdc/u_core_alive/first_stage*/D
  u_cdc/u_config_acknowledge/first_stage*/D
  u_cdc/u_status_request/first_stage*/D
  u_cdc/status[*/D
}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $into_config
set_false_path -hold -from [get_clocks clk] -to $into_config
