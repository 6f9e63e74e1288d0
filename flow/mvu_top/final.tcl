# Final database and DEF of the top, with its timing on extracted wires

source flow/mvu_top/backend.tcl
load_built_stage 5_4_eco

extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
stage_paths 6_1_final
stage_summary 6_1_final [clock_balance]

save_stage final
