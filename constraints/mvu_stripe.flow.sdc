# mvu_stripe, layout copy of the functional mode

source [file join [file dirname [info script]] mvu_stripe.func.sdc]

# mode
# The layout leaves both test inputs free, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]

# early bank clock
# The banks are clocked about 0.5 ns ahead of the logic, so that a bank's read
# data has time for the bank mux and its route to the stream registers. Until the
# clock tree builds that branch, ideal latencies stand in for it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 0.5 [get_clocks clk]
    set bank_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
    set_clock_latency 0.0 [get_pins -of_objects $bank_cells -filter "name == A_CLK"]
}

# hold into the macros
# Hold repair keeps 0.1 ns in hand into the banks and the field, whose fast-corner
# view stands in for -40 C, and only 0.03 ns at the registers. The difference is
# added to the hold uncertainty at the macros' clock pins.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_clock_uncertainty -hold 0.12 [get_pins -of_objects $macro_cells -filter "name == A_CLK"]
