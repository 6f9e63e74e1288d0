# Flow settings that break the floorplan and scan targets: a turned macro, three chains, a high layer
source flow/settings.tcl
set bank_orientations {R0 MX R90 MX}
set scan_chains 3
set max_signal_layer TopMetal1
