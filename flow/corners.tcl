# Set-up shared by the stages from the clock tree on: corners, constraints and stage figures

source flow/common.tcl
set stage_started [clock seconds]

# libraries of the named corners
# Repair reads slow and fast together, so that setup is repaired at slow and hold at
# both. Each corner is a scene of its own name, also when it is alone.
proc read_corners {corners} {
    global kit_dir macro_masters corner_suffix
    define_corners {*}$corners
    foreach corner $corners {
        set suffix [dict get $corner_suffix $corner]
        read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$suffix.lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_dir/lib/${master}_$suffix.lib
        }
    }
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit_dir/lef/$master.lef
    }
    set ::kit_via_ohms {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            dict set ::kit_via_ohms [$layer getName] [$layer getResistance]
        }
    }
}

# wire values of the platform, with the kit's via resistance for extraction
# Extraction takes each via's resistance from the technology, where the platform's
# values put a tenth of the LEF's. The LEF's, which sign-off uses, are put back there.
# Estimates keep the platform's values, to which placement and repair were tuned.
proc kit_wire_values {} {
    global kit_dir
    source $kit_dir/rc/setRC.tcl
    dict for {via ohms} $::kit_via_ohms {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
}

# A stage's database with its constraints. Once the tree is built, the flow SDC drops
# its ideal latencies and counts the port budgets from the registers' mean arrival.
proc load_corners {name corners tree_built} {
    global out_dir kit_dir layout_dont_use min_signal_layer max_signal_layer
    set ::clock_tree_built $tree_built
    read_corners $corners
    read_db $out_dir/$name.odb
    read_sdc $::env(SDC)
    if {$tree_built} { set_propagated_clock [all_clocks] }
    kit_wire_values
    set_dont_use $layout_dont_use
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# clock arrival at a pin and corner, midway between early and late; empty where no
# clock arrives
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} { return "" }
    expr {($early + $late) / 2}
}

# mean clock arrival of the registers
# Macros and clock gates are left out, as sign-off leaves them out of the port budgets.
proc register_clock_arrival {{corner slow}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "no register has a clock arrival at $corner" }
    expr {$sum / $count}
}

proc pin_clock_arrival {pins {corner slow}} {
    set sum 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} { error "no clock arrives at [get_full_name $pin]" }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $pins]}
}

proc bank_clock_pins {} {
    global bank_master
    get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "lib_pin_name == A_CLK"
}

# utilization as the floorplan check counts it: cells and macros over the core
proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    list $cells $macros [expr {($cells + $macros) / $core_area}]
}

# figures of a stage, one per line, for the runs table
# A figure that the stage cannot measure is written as n/a, never left out.
proc write_figures {stage args} {
    global report_dir stage_started
    lassign [area_figures] cells macros utilization
    set figures [dict create \
        setup_wns_ns [format %.3f [sta::worst_slack -max]] \
        setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
        hold_wns_ns [format %.3f [sta::worst_slack -min]] \
        overflow n/a \
        drc n/a \
        cell_area_um2 [format %.0f $cells] \
        utilization_pct [format %.1f [expr {100 * $utilization}]] \
        instances [llength [[ord::get_db_block] getInsts]] \
        runtime_s [expr {[clock seconds] - $stage_started}]]
    foreach {key value} $args { dict set figures $key $value }
    set channel [open $report_dir/$stage.figures w]
    dict for {key value} $figures { puts $channel "$key $value" }
    close $channel
    puts "figures of $stage: $figures"
}

# markers in a router report; a missing report is an error, not a clean route
proc drc_count {report} {
    if {![file exists $report]} { error "no router report $report" }
    set channel [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
    return $count
}

# extracted parasitics for the timer, by way of a SPEF file in the stage's folder
proc extract_routes {name} {
    global kit_dir out_dir
    extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    read_spef $out_dir/$name.spef
}
