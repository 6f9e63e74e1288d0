# Hand-off views of the routed partition: abstract, netlist, parasitics and constraints

source flow/corners.tcl
load_corners final {typical} 1
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# One set of extraction rules serves every corner.
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $handoff_dir/$design.spef

foreach mode {func shift} {
    file copy -force constraints/$design.$mode.sdc $handoff_dir/$design.$mode.sdc
}
