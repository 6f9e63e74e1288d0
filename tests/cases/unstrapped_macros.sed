# Drops the vias from the Metal5 straps down to the macros' Metal4 supply pins
/via4_5_2810_1400_3_6_480_480/d
