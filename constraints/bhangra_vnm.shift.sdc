# Bhangra-VNM top, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock at the shift rate, asynchronous to the core clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The macros inside the partitions have a typical view only, so their delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Let the tester drive the resets directly
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Core-clock ports: lookups, core reset and chains 0 to 15
set core_inputs [get_ports -filter "direction == input" {tx* rx* rst_n}]
set core_outputs [get_ports -filter "direction == output" {tx* rx*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB-clock ports: the bus, its reset and chain 16
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The command request and the core's acknowledge, ready and busy levels cross
# through two-flop synchronizers, so only the wire to the first stage is
# bounded, to one core cycle
set level_synchronizers [get_pins {u_control.u_command_link.u_request_sync.stage1*/D
    u_control.u_apb_slave.u_acknowledge_sync.stage1*/D
    u_control.u_apb_slave.u_ready_sync.stage1*/D
    u_control.u_apb_slave.u_busy_sync.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -to $level_synchronizers
# The same wires have no hold relation to the capturing clock
set_false_path -hold -to $level_synchronizers

# The command fields are held stable from before the request rises until the
# acknowledge has been seen, and the core captures them two synchronizer stages
# after the request, so one core cycle bounds the skew between fields and request
set command_captures [get_pins {u_control.command_write*/D u_control.command_index*/D
    u_control.command_wdata*/D u_control.command_key*/D u_control.command_value*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to $command_captures
# The held fields have no hold relation to clk
set_false_path -hold -from [get_clocks apb_pclk] -to $command_captures

# The response is held stable from before the acknowledge rises until the
# request falls, and the APB side reads it after the synchronized acknowledge.
# The response registers have no reset and load only when a command completes,
# so a core reset that clears the acknowledge leaves them as they are.
set response_captures [get_pins {apb_prdata*/D apb_pslverr*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $response_captures
# The held response has no hold relation to apb_pclk
set_false_path -hold -from [get_clocks clk] -to $response_captures
