# Leaves the macros' array supply pins off the VDD net
/^ *- VDD /s/ ( \* VDDARRAY! )//
