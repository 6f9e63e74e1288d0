# Placement

source flow/common.tcl
load_stage 3_2_scan_stitch

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement

save_stage 3_3_place
