# Repair on the extracted routes, sourced by flow/route.tcl
# The layout tool repairs setup, hold, slew and capacitance on extracted parasitics,
# routes what changed and extracts again, round by round.

repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit_dir/rc/rcx_patterns.rules] \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin]
