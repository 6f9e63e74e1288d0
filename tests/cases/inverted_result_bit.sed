# Puts an inverter between the register of res_data[0] and its port in the netlist
0,/^ *wire /s/^ *wire /  wire res_data_inverted;\n&/
s/\.Q(res_data\[0\])/.Q(res_data_inverted)/
/^endmodule/i\ sg13g2_inv_1 res_data_inverter (.A(res_data_inverted), .Y(res_data[0]));
