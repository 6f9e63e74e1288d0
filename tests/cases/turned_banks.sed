# Turns the banks that face north (MX) a quarter turn, which the floorplan check must refuse
/RM_IHPSG13_1P_512x64_c2_bm_bist + \(FIXED\|FIRM\|PLACED\)/s/ FS ;$/ W ;/
