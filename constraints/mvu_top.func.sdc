# mvu_top, functional mode

# clocks
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# luma in, frame reader at the west edge
set luma_in [get_ports {s_luma_tdata[*] s_luma_tvalid s_luma_tuser s_luma_tlast}]
set_input_delay {*}$core -max 3.8 $luma_in
set_input_delay {*}$core -min 0.0 $luma_in
set_output_delay {*}$core -max 3.8 [get_ports s_luma_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_luma_tready]

# block vectors in, post-processor further off on the west edge
set bvec_in [get_ports {s_bvec_tdata[*] s_bvec_tvalid s_bvec_tuser s_bvec_tlast}]
set_input_delay {*}$core -max 4.2 $bvec_in
set_input_delay {*}$core -min 0.0 $bvec_in
set_output_delay {*}$core -max 4.2 [get_ports s_bvec_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_bvec_tready]

# vectors out, interpolator at the east edge
set vout_out [get_ports {m_vout_tdata[*] m_vout_tvalid m_vout_tuser m_vout_tlast}]
set_output_delay {*}$core -max 3.4 $vout_out
set_output_delay {*}$core -min 0.0 $vout_out
set_input_delay {*}$core -max 3.4 [get_ports m_vout_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_vout_tready]

# register ring
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# test ports, half the period of their chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_in [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 4.237 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max 4.237 $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[18]}]

# asynchronous resets
# Each reset asserts asynchronously and is released through a synchronizer of its
# own domain, so only its delay to the synchronizer is bounded, to one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.474
# The release is synchronized, so the reset input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, bounded to one period of the ring clock.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
# The release is synchronized, so the reset input has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# ring crossing
# Every path between the clocks ends on a synchronizer or on held data that a
# synchronized flag qualifies, so it needs one bound of a core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.474
# Synchronized crossing from the core to the ring node, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Synchronized crossing from the ring node to the core, as above.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 8.474
# Synchronized crossing from the ring node to the core, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
