# Global placement

source flow/common.tcl
load_stage 2_3_grid

global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

save_stage 3_1_global_place
