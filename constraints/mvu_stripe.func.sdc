# mvu_stripe, functional mode

# core clock, 118 MHz
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# Functional mode holds both test inputs low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds both test inputs low.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# Of each 8.474 ns boundary path the top owns 5.0 ns and the partition 3.2 ns,
# and 0.25 ns of uncertainty fills the period, so every port gets 5.0 ns outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
