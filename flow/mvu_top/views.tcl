# Partition views for the top, taken from the routed partition's hand-off

source flow/mvu_top/common.tcl
set handoff_dir [from_env PARTITION_HANDOFF build/$partition_master/handoff]
file mkdir $views_dir

# The partition's flow writes each corner's timing view in a session of its own, so every
# view has its own clock-to-output and insertion delay.
foreach corner [list $corner_slow $corner_typical $corner_fast] {
    file copy -force $handoff_dir/${partition_master}_$corner.lib $views_dir/${partition_master}_$corner.lib
    file copy -force $handoff_dir/${partition_master}_$corner.clock $views_dir/${partition_master}_$corner.clock
}
file copy -force $handoff_dir/$partition_master.lef $partition_lef

# The copies are read back, so that a view that the layout tool cannot read stops here.
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $partition_lef
foreach corner [list $corner_slow $corner_typical $corner_fast] {
    read_liberty $views_dir/${partition_master}_$corner.lib
}
puts "partition views from $handoff_dir"
