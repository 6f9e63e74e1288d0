// Pre-compare of the cycle's two costs, running minimum over a pixel's two pairs, and the
// partition's result register.
module mvu_stripe_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [13:0] cost_a,
    input  logic [15:0] vector_a,
    input  logic [1:0]  index_a,
    input  logic [13:0] cost_b,
    input  logic [15:0] vector_b,
    input  logic [1:0]  index_b,
    input  logic        token_valid,
    input  logic        token_second,
    input  logic        token_sof,
    input  logic        token_eol,

    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_sof,
    output logic        res_eol
);

    // stage 7, the lower cost of the cycle, the lower index on a tie
    logic        a_wins;
    logic [31:0] best;

    assign a_wins = cost_a < cost_b || (cost_a == cost_b && index_a < index_b);

    always_ff @(posedge clk) begin
        best <= a_wins ? {index_a, cost_a, vector_a} : {index_b, cost_b, vector_b};
    end

    logic best_valid;
    logic best_second;
    logic best_sof;
    logic best_eol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid  <= 1'b0;
            best_second <= 1'b0;
            best_sof    <= 1'b0;
            best_eol    <= 1'b0;
        end else begin
            best_valid  <= token_valid;
            best_second <= token_second;
            best_sof    <= token_sof;
            best_eol    <= token_eol;
        end
    end

    // Running minimum, the one single-cycle loop. The first pair loads it, and the second
    // pair replaces it only on a strictly lower cost, so the lower index wins a tie.
    logic [31:0] minimum;
    logic        minimum_sof;
    logic        minimum_eol;
    logic        minimum_clock;
    logic        take;
    logic [31:0] minimum_next;

    assign take = !best_second || best[29:16] < minimum[29:16];
    assign minimum_next = take ? best : minimum;

    mvu_clock_gate u_minimum_gate (
        .clk     (clk),
        .enable  (best_valid),
        .scan_en (scan_en),
        .gclk    (minimum_clock)
    );

    always_ff @(posedge minimum_clock) begin
        minimum <= minimum_next;
        if (!best_second) begin
            minimum_sof <= best_sof;
            minimum_eol <= best_eol;
        end
    end

    logic merged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merged <= 1'b0;
        end else begin
            merged <= best_valid && best_second;
        end
    end

    // result register at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data  <= 32'd0;
            res_valid <= 1'b0;
            res_sof   <= 1'b0;
            res_eol   <= 1'b0;
        end else begin
            res_data  <= merged ? minimum : 32'd0;
            res_valid <= merged;
            res_sof   <= merged && minimum_sof;
            res_eol   <= merged && minimum_eol;
        end
    end

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    loads_first: assert property (@(posedge clk) disable iff (!rst_n)
        !(best_valid && !best_second) || minimum_next == best);
    // verilator lint_on SYNCASYNCNET

endmodule
