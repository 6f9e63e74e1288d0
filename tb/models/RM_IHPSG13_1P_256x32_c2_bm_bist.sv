// Shift model of the 256x32 SRAM macro: no storage, read data unknown, enables checked off

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    assign A_DOUT = 'x;

    always @(posedge A_CLK) begin
        if (A_MEN !== 1'b0 || A_BIST_EN !== 1'b0) begin
            mvu_scan_macro_pkg::enabled_edges++;
            if (mvu_scan_macro_pkg::enabled_edges <= 10) $display("%m enabled during shift at %0t", $time);
        end
    end

endmodule
