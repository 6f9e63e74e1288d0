# Netlist of the stitched partition, and the copy that the equivalence proof reads

source flow/common.tcl
read_kit
read_db $out_dir/3_2_scan_stitch.odb
write_verilog $out_dir/3_2_scan_stitch.v

# The RTL ties the scan outputs low and the chains drive them here, so the proof's
# copy goes without them and holds scan_en low instead.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan_chains} {
    error "write netlist: $removed scan outputs found for $scan_chains chains"
}
write_verilog $out_dir/3_2_scan_stitch_equiv.v
