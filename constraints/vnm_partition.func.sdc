# Bank partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The macros have a typical view only, so their delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Hold scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]
# Select the synchronized resets, not the tester's bypass
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Table, reset and scan ports, registered at the pin.
# The top's repeater stage takes 650 ps of each cycle on either side.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {tx_* rx_* rst_n scan_in*}]
set core_outputs [get_ports -filter "direction == output" {tx_* rx_* scan_out*}]
set_input_delay {*}$core_outside -max 650 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 650 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
