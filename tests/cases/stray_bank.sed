# Moves bank 1 to the die's origin, outside the core and over rows of cells
/g_bank\\\[1\\\]\.u_bank\.u_macro RM_/s/( [0-9]* [0-9]* )/( 0 0 )/
