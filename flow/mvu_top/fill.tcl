# Metal fill of the routed top

source flow/mvu_top/backend.tcl
load_built_stage 5_2_route

set fill_figures [add_fill]

save_stage 5_3_fill
set drc_report $report_dir/5_3_fill_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
stage_paths 5_3_fill
stage_summary 5_3_fill [list "drc_violations $drc_count" {*}$fill_figures]
if {$drc_count} { error "fill leaves $drc_count rule violations" }
