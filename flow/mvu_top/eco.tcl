# Hold ECO on the routed and filled top

source flow/mvu_top/backend.tcl
load_built_stage 5_3_fill
extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
set hold_before [sta::worst_slack -min -scene fast]
puts [format "eco: hold at fast before %.3f ns" $hold_before]

# The fill comes out first, since the router does not see it, and goes back in at the end.
set block [ord::get_db_block]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers

# pins and places of every net, to find the nets that the ECO touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
        }]]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# Flat timing reads the core clock's mean arrival over the registers of both levels, which
# puts the launch at the top's data inputs well before the top's own registers, and their
# hold at the fast corner 0.13 ns below the top's own reading. Here their minimum input
# delay is lowered by more than that, for the repair alone.
set core_inputs [get_ports {s_luma_t* s_bvec_t* m_vout_tready scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_offset}] $core_inputs
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

set touched 0
set pins_after [net_pins]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added, $touched nets rerouted"
global_route -end_incremental

set drc_report $report_dir/5_4_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed
filler_placement $fill_cells
global_connect
check_placement -verbose
set fill_figures [add_fill]

# checks
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $report_dir/5_4_eco_antennas.rpt]
set wiring_faults [check_wiring]

extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
stage_paths 5_4_eco
stage_summary 5_4_eco [list [format "hold_fast_before_eco_ns %.3f" $hold_before] "eco_cells_added $added" \
    "eco_nets_rerouted $touched" "drc_violations $drc_count" "antenna_violations $antenna_count" \
    "wiring_faults $wiring_faults" {*}$fill_figures {*}[clock_balance]]
save_stage 5_4_eco
if {$drc_count || $antenna_count || $wiring_faults} {
    error "the ECO leaves $drc_count rule violations, $antenna_count antenna violations and $wiring_faults wiring faults"
}
