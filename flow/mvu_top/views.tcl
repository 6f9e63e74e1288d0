# Partition views for the top: abstract LEF and slow-corner timing model from the placed partition

source flow/mvu_top/common.tcl
set partition_db [from_env PARTITION_DB build/$partition_master/3_4_repair.odb]
set partition_sdc [from_env PARTITION_SDC constraints/$partition_master.func.sdc]
file mkdir $views_dir

# one corner only
# With several corners loaded every view gets the slow clock-to-output, so this session reads the slow one alone.
read_liberty $kit_dir/lib/sg13g2_stdcell_$corner_slow.lib
foreach master $partition_macros {
    read_liberty $kit_dir/lib/${master}_$corner_slow.lib
}
read_db $partition_db

# constraints without the port drivers
# The timing model would count the driving cell into every arc, so the lines that set it are left out.
set view_sdc $views_dir/$partition_master.views.sdc
set source_channel [open $partition_sdc]
set view_channel [open $view_sdc w]
foreach line [split [read $source_channel] "\n"] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $view_channel $line
}
close $source_channel
close $view_channel
read_sdc $view_sdc
source $kit_dir/rc/setRC.tcl
estimate_parasitics -placement

# views
write_timing_model -library_name ${partition_master}_$corner_slow -cell_name $partition_master $partition_lib
write_abstract_lef -bloat_occupied_layers $partition_lef
