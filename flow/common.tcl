# Set-up shared by the layout stages, which run from the repository's root with DESIGN, OUT_DIR and SDC set

# FLOW_SETTINGS names another settings file for a trial.
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source flow/settings.tcl }
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $out_dir $report_dir

proc read_kit {} {
    global kit_dir corner_slow macro_masters
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit_dir/lef/$master.lef
    }
    read_liberty $kit_dir/lib/sg13g2_stdcell_$corner_slow.lib
    foreach master $macro_masters {
        read_liberty $kit_dir/lib/${master}_$corner_slow.lib
    }
}

proc read_timing {} {
    global kit_dir layout_dont_use
    read_sdc $::env(SDC)
    source $kit_dir/rc/setRC.tcl
    set_dont_use $layout_dont_use
}

proc load_stage {name} {
    global out_dir min_signal_layer max_signal_layer
    read_kit
    read_db $out_dir/$name.odb
    read_timing
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# lane along the bank column's east edge, in microns
proc lane_box {} {
    global bank_master macro_halo lane_width lane_reach
    set banks [instances_of $bank_master]
    set column_right [microns [[[lindex $banks 0] getBBox] xMax]]
    set top [expr {[microns [[[lindex $banks 0] getBBox] yMax]] + $lane_reach}]
    set bottom [expr {[microns [[[lindex $banks end] getBBox] yMin]] - $lane_reach}]
    list $column_right $bottom [expr {$column_right + $macro_halo + $lane_width}] $top
}

# Repair puts buffers of nets that pass over the bank column into the channels, where
# their wires can leave only by the channel's mouth or over the macros. Every cell in
# the column's span that has no net to a macro moves east of the lane, to the mean place
# of the pins that its nets reach there. Moved all to the mouth, some 1,200 cells piled
# up at the channels' corners, and left in the channels, pairs of repeaters in the two
# channels strung wires along the column's edge; either way the corners overflowed.
proc clear_channels {} {
    global bank_master
    set banks [instances_of $bank_master]
    set column_right [[[lindex $banks 0] getBBox] xMax]
    set column_bottom [[[lindex $banks end] getBBox] yMin]
    set column_top [[[lindex $banks 0] getBBox] yMax]
    set east [dbu [lindex [lane_box] 2]]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$x >= $column_right || $y < $column_bottom || $y > $column_top} continue
        set to_macro 0
        set reached {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[[$other_inst getMaster] isBlock]} { set to_macro 1 }
                if {$other_inst eq $inst} continue
                lassign [$other_inst getLocation] other_x other_y
                if {$other_x > $column_right} { lappend reached [list $other_x $other_y] }
            }
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    set box [$pin getBBox]
                    if {[$box xMin] > $column_right} { lappend reached [list [$box xMin] [$box yMin]] }
                }
            }
        }
        if {$to_macro} continue
        set to_x $east
        set to_y $y
        if {[llength $reached]} {
            set to_x [expr {max($east, [tcl::mathop::+ {*}[lmap place $reached { lindex $place 0 }]] / [llength $reached])}]
            set to_y [expr {[tcl::mathop::+ {*}[lmap place $reached { lindex $place 1 }]] / [llength $reached]}]
        }
        $inst setLocation [expr {round($to_x)}] [expr {round($to_y)}]
        incr moved
    }
    return $moved
}

# bands between the top's TopMetal2 straps, bottom and top in microns
proc top2_fill_bands {} {
    global top_strap_offset top_strap_pitch top_strap_width top_strap_clearance top2_fill_edge
    set die [[ord::get_db_block] getDieArea]
    set height [microns [$die dy]]
    set bands {}
    set bottom [expr {$top_strap_offset + $top_strap_width / 2 + $top_strap_clearance}]
    while {$bottom + $top_strap_pitch - $top_strap_width - 2 * $top_strap_clearance <= $height - $top2_fill_edge} {
        lappend bands [list $bottom [expr {$bottom + $top_strap_pitch - $top_strap_width - 2 * $top_strap_clearance}]]
        set bottom [expr {$bottom + $top_strap_pitch}]
    }
    return $bands
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
