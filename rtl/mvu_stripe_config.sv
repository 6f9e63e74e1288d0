// Penalty table, frame rows and flag clear of one stripe

module mvu_stripe_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_wr,
    input  logic [4:0]   cfg_addr,
    input  logic [13:0]  cfg_data,
    output logic [223:0] penalty,
    output logic [7:0]   block_rows,
    output logic [3:0]   flag_clear
);

    localparam logic [4:0] ADDR_FRAME_ROWS = 5'd16;
    localparam logic [4:0] ADDR_FLAG_CLEAR = 5'd17;

    // penalty table, entry i resets to 4 x i
    for (genvar i = 0; i < 16; i++) begin : g_penalty
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                penalty[14*i +: 14] <= 14'(4 * i);
            end else if (cfg_wr && cfg_addr == 5'(i)) begin
                penalty[14*i +: 14] <= cfg_data[13:0];
            end
        end
    end

    // rows per frame in blocks of eight, 1080 after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_rows <= 8'd135;
        end else if (cfg_wr && cfg_addr == ADDR_FRAME_ROWS) begin
            block_rows <= cfg_data[10:3];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_clear <= 4'd0;
        end else begin
            flag_clear <= (cfg_wr && cfg_addr == ADDR_FLAG_CLEAR) ? cfg_data[3:0] : 4'd0;
        end
    end

endmodule
