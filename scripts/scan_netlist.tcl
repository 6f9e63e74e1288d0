# Netlist of a layout stage's DEF for the scan shift simulation

set kit_dir build/kit
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit_dir/lef/$macro.lef
}
if {[info exists ::env(NETLIST_LEFS)]} {
    foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
}

read_def $::env(NETLIST_DEF)

# A bad input under tests/cases may change the design before it is written.
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# Fill and decap cells carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
