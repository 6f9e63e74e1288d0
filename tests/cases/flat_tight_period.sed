# The core clock tightened from 8.474 ns to 4.0 ns, which flat timing must fail
s/create_clock -name clk -period 8.474 /create_clock -name clk -period 4.0 /
