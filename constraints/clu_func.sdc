# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# functional mode
# scan_en is held low outside shift, so the scan enables of flops and clock
# gates are constant here.
set_case_analysis 0 [get_ports scan_en]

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

# tower stream and core reset
set tower_inputs [get_ports {tower_valid tower_data[*] tower_last rst_n}]
set_input_delay {*}$core -max 600 $tower_inputs
set_input_delay {*}$core -min 0 $tower_inputs
set_output_delay {*}$core -max 600 [get_ports tower_ready]
set_output_delay {*}$core -min 0 [get_ports tower_ready]

# cluster stream
set_input_delay {*}$core -max 500 [get_ports cluster_ready]
set_input_delay {*}$core -min 0 [get_ports cluster_ready]
set cluster_outputs [get_ports {cluster_valid cluster_data[*] cluster_last}]
set_output_delay {*}$core -max 500 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# apb
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$config -max 4000 $apb_inputs
set_input_delay {*}$config -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$config -max 4000 $apb_outputs
set_output_delay {*}$config -min 0 $apb_outputs

# scan ports, a fifth of their chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 250 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 250 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$config -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[8]}]

# crossings from pclk to clk
# clk and pclk are asynchronous. Each synchronizer's first stage and each
# bundle register that the core takes under the request handshake is bounded
# to one core period, and their hold checks against the other clock are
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
