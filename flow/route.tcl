# Antenna repair, detailed routing and repair on the extracted routes

source flow/corners.tcl
load_corners 5_1_global_route {slow fast} 1

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
detailed_route -verbose 1

# repair on the extracted routes
# The layout tool's own command repairs, routes the changes and extracts again in
# rounds, so it stands in the tools folder.
set_max_transition $repair_max_slew [current_design]
source tools/routed_repair.tcl

set drc_report $report_dir/5_2_route_drc.rpt
drt::check_drc -output_file $drc_report
set antenna_violations [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_2_route
extract_routes 5_2_route
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/5_2_route_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/5_2_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_2_route_timing.rpt
write_figures 5_2_route drc [drc_count $drc_report] antenna_violations $antenna_violations
