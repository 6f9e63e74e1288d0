# Hand-off views of the routed partition: abstract, netlist, parasitics and constraints

source flow/corners.tcl
set ::clock_tree_built 1
read_corners {typical}
read_db $out_dir/final.odb
kit_wire_values
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# One set of extraction rules serves every corner.
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $handoff_dir/$design.spef

# constraints by mode, with the port budgets resolved on the built tree, so that they
# read without the procedures that resolve them
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/$design.func.sdc
read_sdc -mode shift constraints/$design.shift.sdc
write_sdc -mode shift $handoff_dir/$design.shift.sdc
