# Detailed placement of the band

source flow/mvu_top/common.tcl
load_stage 3_2_scan_stitch

detailed_placement
check_placement -verbose

save_stage 3_3_place
