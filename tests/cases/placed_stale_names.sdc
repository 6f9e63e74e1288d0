# The flow's constraints and a false path from a port that the partition does not have
source constraints/mvu_stripe.flow.sdc
set_false_path -from [get_ports cfg_valid]
