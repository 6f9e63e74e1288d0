# Set-up shared by the top's layout stages
# The stages run from the repository's root. TOP_OUT, TOP_NETLIST and TOP_SDC may move their inputs and outputs.

source flow/mvu_top/settings.tcl
set_thread_count $threads

proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design mvu_top
set out_dir [from_env TOP_OUT build/$design]
set views_dir $out_dir/views
set report_dir $out_dir/reports
set netlist [from_env TOP_NETLIST $out_dir/synth.v]
set sdc_file [from_env TOP_SDC constraints/$design.func.sdc]
set partition_lef $views_dir/$partition_master.lef
set partition_lib $views_dir/${partition_master}_$corner_slow.lib
file mkdir $out_dir $report_dir

proc read_libraries {} {
    global kit_dir corner_slow partition_lib
    read_liberty $kit_dir/lib/sg13g2_stdcell_$corner_slow.lib
    read_liberty $partition_lib
}

proc read_timing {} {
    global sdc_file kit_dir layout_dont_use min_signal_layer max_signal_layer
    read_sdc $sdc_file
    source $kit_dir/rc/setRC.tcl
    set_dont_use $layout_dont_use
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

proc load_stage {name} {
    global out_dir
    read_libraries
    read_db $out_dir/$name.odb
    read_timing
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}

proc partition_instances {} {
    global partition_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} { dict set found [$inst getName] $inst }
    }
    if {[dict size $found] == 0} { error "no instance of $partition_master in the design" }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}
