# Hand-off views of the routed top: netlist, parasitics, constraints by mode and abstract

source flow/mvu_top/backend.tcl
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# abstracts, with the kit's via resistance
read_abstracts
set via_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        dict set via_ohms [$layer getName] [$layer getResistance]
    }
}

read_corners
read_db $out_dir/final.odb
read_built_timing

# netlist without fill
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# parasitics
# The platform's wire values put a tenth of the LEF's resistance on each via. The
# LEF's, which sign-off uses, are put back before extraction, as in the partition's
# hand-off. The kit's extraction rules hold one model, so one file serves every corner.
dict for {via ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $handoff_dir/$design.spef

# constraints by mode, with the port budgets resolved on the built tree
write_sdc $handoff_dir/$design.func.sdc
read_sdc -mode shift $shift_sdc_file
write_sdc -mode shift $handoff_dir/$design.shift.sdc

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
