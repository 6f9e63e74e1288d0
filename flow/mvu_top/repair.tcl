# Timing repair of the placed top

source flow/mvu_top/common.tcl
load_stage 3_3_place

# test inputs
# The functional mode holds scan_en low, which would keep it from getting a buffer tree,
# so both test inputs are left free while the layout is repaired.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

save_stage 3_4_repair
