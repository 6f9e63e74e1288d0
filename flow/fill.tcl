# Filler cells and supply connections

source flow/corners.tcl
load_corners 5_2_route {slow fast} 1

# Fill cells alone: decap cells beside routed wires can break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_3_fill
set drc_report $report_dir/5_3_fill_drc.rpt
drt::check_drc -output_file $drc_report
extract_routes 5_3_fill
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/5_3_fill_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/5_3_fill_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_3_fill_timing.rpt
write_figures 5_3_fill drc [drc_count $drc_report]
