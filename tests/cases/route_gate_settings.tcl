# Flow settings that allow no overflow at all, so the global route's gate must stop

source flow/settings.tcl
set route_overflow_limit -1
