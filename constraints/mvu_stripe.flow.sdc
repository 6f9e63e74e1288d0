# mvu_stripe, layout copy of the functional mode

source [file join [file dirname [info script]] mvu_stripe.func.sdc]

# mode
# The layout leaves both test inputs free, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]
