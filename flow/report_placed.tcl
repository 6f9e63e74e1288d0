# Placed timing report

source flow/common.tcl
load_stage 3_4_repair
estimate_parasitics -placement

set banks [get_cells -filter "ref_name == $bank_master" *]
group_path -name bank_read -from $banks

set report $report_dir/3_placed_timing.rpt
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 1 -fields $fields -digits 3 > $report
foreach bank $banks {
    set channel [open $report a]
    puts $channel "\nbank read path from [get_full_name $bank]"
    close $channel
    report_checks -path_delay max -from $bank -format full_clock_expanded -fields $fields -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary $report_dir/3_placed_summary.rpt
set channel [open $summary w]
puts $channel [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $channel [format "tns_ns %.3f" [sta::total_negative_slack -max]]
foreach bank $banks {
    set path [lindex [find_timing_paths -path_delay max -from $bank] 0]
    puts $channel [format "bank_read_slack_ns %.3f %s" [get_property $path slack] [get_full_name $bank]]
}
close $channel
report_design_area >> $summary
