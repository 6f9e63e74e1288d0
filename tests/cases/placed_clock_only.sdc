# The core clock alone, which leaves every port and the scan paths unconstrained
create_clock -name clk -period 8.474 [get_ports clk]
