# mvu_top, scan shift mode

# clocks, both 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# mode
# Shift holds both test inputs high.
set_case_analysis 1 [get_ports scan_en]
# Shift holds both test inputs high.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# tester budget of 10 ns at every port, on the clock of the logic behind it
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {s_luma_tdata[*] s_luma_tvalid s_luma_tuser s_luma_tlast} \
    {s_bvec_tdata[*] s_bvec_tvalid s_bvec_tuser s_bvec_tlast m_vout_tready scan_en test_mode} $core_scan_in]]
set core_out [get_ports [concat {s_luma_tready s_bvec_tready m_vout_tdata[*] m_vout_tvalid m_vout_tuser m_vout_tlast} \
    $core_scan_out]]
set ring_in [get_ports {ring_in_data[*] ring_in_valid scan_in[18]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid scan_out[18]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$ring -max 10.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 10.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# asynchronous resets
# In test mode the synchronizers are bypassed and the tester holds each reset,
# so its delay to the reset pins is bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
# The tester holds the reset through shift, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# The tester holds the ring reset as well, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
# The tester holds the ring reset through shift, so it has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# ring crossing
# No chain mixes the clocks, and the functional crossings end on synchronizers or
# qualified data, so each direction is bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 40.0
# Synchronized crossing from the core to the ring node, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Synchronized crossing from the ring node to the core, as above.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 40.0
# Synchronized crossing from the ring node to the core, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
