# Antennas, detailed routing and fill of the top

source flow/mvu_top/backend.tcl
load_built_stage 5_1_global_route

# antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose

# detailed routing
set drc_report $report_dir/5_2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]
set wiring_faults [check_wiring]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
stage_paths 5_2_route
stage_summary 5_2_route [list "drc_violations $drc_count" "antenna_violations $antenna_count" \
    "wiring_faults $wiring_faults" {*}[clock_balance]]

# The routed database is kept for the diagnosis either way.
save_stage 5_2_route
if {$drc_count || $antenna_count || $wiring_faults} {
    error "routing leaves $drc_count rule violations, $antenna_count antenna violations and $wiring_faults wiring faults"
}
