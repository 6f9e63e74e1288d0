library (mvu_stripe_slow_1p08V_125C) {
  time_unit : "1ns";
  cell (mvu_stripe) {
    pin (clk) { direction : input; clock : true; }
  }
  cell (RM_IHPSG13_1P_1024x64_c2_bm_bist) {
    pin (A_CLK) { direction : input; clock : true; }
  }
}
