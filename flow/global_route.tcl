# Global routing, judged before detailed routing starts

source flow/corners.tcl
load_corners 4_2_cts_repair {slow fast} 1

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "global route: before repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental

# early branch on the global routes
# The branch's wires detour round the column, which the placement's estimate misses
# by about 0.15 ns. Each delay stage takes again the listed cell that brings the
# banks' lead nearest the offset on the routes' parasitics, on a tie the longer lead.
proc bank_lead {} {
    estimate_parasitics -global_routing
    expr {[register_clock_arrival] - [pin_clock_arrival [bank_clock_pins]]}
}
set lead [bank_lead]
puts [format "global route: banks lead by %.3f ns" $lead]
set block [ord::get_db_block]
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match bank_clk_delay_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set stage [$block findInst $name]
    $stage setDoNotTouch 0
    set best [[$stage getMaster] getName]
    set best_lead $lead
    foreach master $bank_clock_delay_cells {
        replace_cell $name $master
        set trial [bank_lead]
        set error [expr {abs($trial - $bank_clock_offset)}]
        set best_error [expr {abs($best_lead - $bank_clock_offset)}]
        if {$error < $best_error - 0.001 || (abs($error - $best_error) <= 0.001 && $trial > $best_lead)} {
            set best $master
            set best_lead $trial
        }
    }
    replace_cell $name $best
    $stage setDoNotTouch 1
    set lead [bank_lead]
    puts [format "global route: %s is %s, banks lead by %.3f ns" $name $best $lead]
}

# repair on the global routes
# Routed wires read slower than the placement's estimate, mostly on the bank inputs,
# which the early bank clock leaves the least time.
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "repair: [clear_channels] cells moved from the channels east of the column"
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# overflow, as the sum of the congestion report's entries
# The router writes the report only where congestion is left, so a route with no report
# counts as no overflow, but only if it has routes at all.
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $channel]] { incr overflow $count }
    close $channel
} elseif {![grt::have_routes]} {
    error "global route: no routes and no congestion report"
}

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/5_1_global_route_timing.rpt
write_figures 5_1_global_route overflow $overflow bank_clock_offset_ns [format %.3f [bank_lead]]

# Detailed routing starts only from a route within the overflow limit and with setup nearly met.
set setup [sta::worst_slack -max]
if {$overflow > $route_overflow_limit || $setup < $route_setup_floor} {
    error [format "global route: overflow %d and setup %.3f ns, detailed routing needs at most %d and %.3f ns" \
        $overflow $setup $route_overflow_limit $route_setup_floor]
}
