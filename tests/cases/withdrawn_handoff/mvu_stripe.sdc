create_clock -name clk -period 8.474 [get_ports clk]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */RM_IHPSG13_1P_1024x64_c2_bm_bist]
