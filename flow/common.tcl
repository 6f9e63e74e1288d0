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

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
