# Global routing of the top, judged before detailed routing

source flow/mvu_top/backend.tcl
load_built_stage 4_1_clock_tree
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]

# antenna diodes at the partitions
# The partition's abstract has no antenna areas, so a net across its edge can break the rule
# in the GDS while the router's check passes. A diode goes beside each partition input and
# beside each gate that a partition output drives, before the nets are routed.
proc add_diode {net x y} {
    global block diode_master diode_pin diode_count
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diode_count]
    incr diode_count
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set partition_top 0
foreach inst [partition_instances] {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set band_bottom [expr {$partition_top + [dbu $partition_keepout]}]
set diode_count 0
foreach inst [partition_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [[$iterm getBBox] xMin] $band_bottom
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
puts "partition diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# routing
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes the congestion report only where gcell edges overflow.
set congestion_report $report_dir/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

# repair on the routes
# The tree's wires read slower on routes than on the placement, so timing is repaired
# again before detailed routing, and the routes of the cells that moved are redone.
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
file delete $congestion_report
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# overflow
# Detailed routing is not started on routes that overflow.
set overflow 0
set overflow_edges 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
        incr overflow $tracks
        incr overflow_edges
    }
    close $channel
}

# report
stage_paths 5_1_global_route
stage_summary 5_1_global_route [list "overflow_tracks $overflow on $overflow_edges gcell edges" \
    "diodes_at_partitions $diode_count"]
if {$overflow > 0} { error "global routes overflow by $overflow tracks, see $congestion_report" }

save_stage 5_1_global_route
