# Hand-off views of the routed top: netlist, parasitics, constraints by mode and abstract

source flow/mvu_top/backend.tcl
load_built_stage final
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# netlist without fill
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# parasitics
# The kit's extraction rules hold one model, so one file serves every corner.
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $handoff_dir/$design.spef

# constraints by mode, with the port budgets resolved on the built tree
write_sdc $handoff_dir/$design.func.sdc
read_sdc -mode shift $shift_sdc_file
write_sdc -mode shift $handoff_dir/$design.shift.sdc

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
