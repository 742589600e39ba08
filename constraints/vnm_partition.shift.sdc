# Bank partition, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Let the tester drive the resets directly
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, driven and sampled by the tester's own registers at the shift rate
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk]
set shift_inputs [get_ports -filter "direction == input" {tx_* rx_* rst_n scan_in*}]
set shift_outputs [get_ports -filter "direction == output" {tx_* rx_* scan_out*}]
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 $shift_outputs
set_output_delay {*}$shift_outside -min 0 $shift_outputs
