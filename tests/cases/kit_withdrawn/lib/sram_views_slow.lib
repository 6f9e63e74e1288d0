/* Kit copy that still carries the withdrawn line-store SRAM under another file name */
library (sram_views_slow) {
  time_unit : "1ns";
  cell (RM_IHPSG13_1P_512x64_c2_bm_bist) {
    area : 150101.4;
  }
  cell (RM_IHPSG13_1P_1024x64_c2_bm_bist) {
    area : 262143.0;
  }
}
