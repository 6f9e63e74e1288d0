# Hand-off views of the routed partition: abstract, netlist, parasitics and constraints

source flow/corners.tcl
set ::clock_tree_built 1
read_corners {typical}
read_db $out_dir/final.odb
kit_wire_values
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# One set of extraction rules serves every corner.
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $handoff_dir/$design.spef

# The TopMetal2 fill leaves the top lanes for its straps, so the abstract obstructs
# TopMetal2 over the fill bands alone. Bloated from the fill, it would cover the lanes.
set top2_fills [lmap fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] ne "TopMetal2"} continue
    set fill
}]
foreach fill $top2_fills { odb::dbFill_destroy $fill }
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
set die_width [microns [[[ord::get_db_block] getDieArea] dx]]
set band_obstructions "    LAYER TopMetal2 ;\n"
foreach band [top2_fill_bands] {
    append band_obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        $top2_fill_edge [lindex $band 0] [expr {$die_width - $top2_fill_edge}] [lindex $band 1]]
}
set channel [open $handoff_dir/$design.lef]
set abstract [read $channel]
close $channel
if {[regsub {\n  OBS\n} $abstract "\n  OBS\n$band_obstructions" abstract] != 1} {
    error "abstract of $design has no obstruction section"
}
set channel [open $handoff_dir/$design.lef w]
puts -nonewline $channel $abstract
close $channel

# constraints by mode, with the port budgets resolved on the built tree, so that they
# read without the procedures that resolve them
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/$design.func.sdc
read_sdc -mode shift constraints/$design.shift.sdc
write_sdc -mode shift $handoff_dir/$design.shift.sdc
