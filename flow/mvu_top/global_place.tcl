# Global placement of the top's logic in the band

source flow/mvu_top/common.tcl
load_stage 2_3_scan_swap

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed
global_connect

save_stage 3_1_global_place
