// Bad hand-off netlist for the withdrawn-shape check: one line still names the 1024x64 SRAM.
module mvu_stripe (clk);
  input clk;
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank0 (.A_CLK(clk));
endmodule
