# Synthesis of one level, from the repository's root: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ...]

lassign $argv top file_list sdc out_dir
set black_boxes [lrange $argv 4 end]
source flow/settings.tcl
file mkdir $out_dir
set_thread_count $threads

# libraries, macros last since the first file sets the units
read_liberty -dont_use $synth_dont_use $kit_dir/lib/sg13g2_stdcell_$corner_slow.lib
unset_dont_use sg13g2_slgcp_1
foreach master $macro_masters {
    read_liberty $kit_dir/lib/${master}_$corner_slow.lib
}

# LEF for the wire estimate, else the library's wire load model is taken
read_lef -tech $kit_dir/lef/sg13g2_tech.lef
read_lef -library $kit_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef -library $kit_dir/lef/$master.lef
}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register proofs against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

# sources
set files {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } elseif {$line ne ""} {
        lappend files $line
    }
}
close $channel
foreach module $black_boxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$includes {*}$files
link_design $top

# Instantiated clock gates stay, an always-enabled one as well.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc
synthesize

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns >> $out_dir/synth_wns.rpt
