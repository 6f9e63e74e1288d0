// One evaluator: 3x3 window alignment, sum of absolute differences, penalty and cost.
// It serves the two streams of one block-column parity, row n in a pixel's first cycle
// and row n + 1 in its second.
module mvu_stripe_evaluator #(
    parameter logic PARITY = 1'b0
) (
    input  logic         clk,

    input  logic [767:0] stream_words,
    input  logic [47:0]  stream_positions,
    input  logic [49:0]  stream_vectors,
    input  logic         align_second,
    input  logic [1:0]   align_pixel,
    input  logic         align_left_parity,

    input  logic [71:0]  past_window,
    input  logic [223:0] penalty,

    output logic [13:0]  cost,
    output logic [15:0]  vector,
    output logic [1:0]   index
);

    localparam logic [13:0] COST_LIMIT = 14'd16382;
    localparam logic [13:0] COST_OUT_OF_RANGE = 14'd16383;

    // stage 2, window alignment
    logic [383:0] words;
    logic [23:0]  positions;
    logic [24:0]  candidate;
    logic [71:0]  aligned;

    assign words = stream_words[384*align_second +: 384];
    assign positions = stream_positions[24*align_second +: 24];
    assign candidate = stream_vectors[25*align_second +: 25];

    for (genvar line = 0; line < 3; line++) begin : g_line
        for (genvar j = 0; j < 3; j++) begin : g_tap
            logic [3:0] position;
            assign position = positions[4*(align_pixel + 2'(j)) +: 4];
            assign aligned[8*(3*line + j) +: 8] = words[128*line + 8*position +: 8];
        end
    end

    logic [71:0] window_3;
    logic [15:0] vector_3;
    logic [7:0]  mean_3;
    logic        range_3;
    logic [1:0]  index_3;

    always_ff @(posedge clk) begin
        window_3 <= aligned;
        vector_3 <= candidate[15:0];
        mean_3   <= candidate[23:16];
        range_3  <= candidate[24];
        index_3  <= {align_second, align_left_parity != PARITY};
    end

    // stage 3, absolute differences and penalty index
    function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
        return a > b ? a - b : b - a;
    endfunction

    logic [71:0] difference_4;
    logic [3:0]  penalty_index_4;
    logic [15:0] vector_4;
    logic        range_4;
    logic [1:0]  index_4;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 9; k++) begin
            difference_4[8*k +: 8] <= distance(past_window[8*k +: 8], window_3[8*k +: 8]);
        end
        penalty_index_4 <= 4'(distance(past_window[39:32], mean_3) >> 4);
        vector_4        <= vector_3;
        range_4         <= range_3;
        index_4         <= index_3;
    end

    // stage 4, sums over each line
    logic [29:0] line_sum_5;
    logic [3:0]  penalty_index_5;
    logic [15:0] vector_5;
    logic        range_5;
    logic [1:0]  index_5;

    always_ff @(posedge clk) begin
        for (int line = 0; line < 3; line++) begin
            line_sum_5[10*line +: 10] <= 10'(difference_4[24*line +: 8])
                                       + 10'(difference_4[24*line + 8 +: 8])
                                       + 10'(difference_4[24*line + 16 +: 8]);
        end
        penalty_index_5 <= penalty_index_4;
        vector_5        <= vector_4;
        range_5         <= range_4;
        index_5         <= index_4;
    end

    // stage 5, window sum and penalty lookup
    logic [11:0] sum_6;
    logic [13:0] penalty_6;
    logic [15:0] vector_6;
    logic        range_6;
    logic [1:0]  index_6;

    always_ff @(posedge clk) begin
        sum_6     <= 12'(line_sum_5[9:0]) + 12'(line_sum_5[19:10]) + 12'(line_sum_5[29:20]);
        penalty_6 <= penalty[14*penalty_index_5 +: 14];
        vector_6  <= vector_5;
        range_6   <= range_5;
        index_6   <= index_5;
    end

    // stage 6, cost
    logic [14:0] total;
    assign total = 15'(sum_6) + 15'(penalty_6);

    always_ff @(posedge clk) begin
        if (range_6) begin
            cost <= COST_OUT_OF_RANGE;
        end else begin
            cost <= total > 15'(COST_LIMIT) ? COST_LIMIT : total[13:0];
        end
        vector <= vector_6;
        index  <= index_6;
    end

endmodule
