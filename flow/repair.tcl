# Timing repair on the placed partition

source flow/common.tcl
load_stage 3_3_place

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

save_stage 3_4_repair
