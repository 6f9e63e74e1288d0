// Frame n words around the pixels, with the first pair of the next row prefetched, and
// the 3x3 frame n window of each pixel. A pair serves a group's second half and the next
// group's first half, so it changes every other half group.
module mvu_stripe_frame_window (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [1:0]   stripe_id,

    input  logic [2:0]   land,
    input  logic [191:0] line_data,
    input  logic         transfer,
    input  logic         from_prefetch,

    input  logic [1:0]   align_pixel,
    input  logic         align_odd,
    input  logic         align_first_half,
    input  logic         align_last_half,

    output logic [71:0]  window
);

    logic [191:0] prefetch_first;
    logic [191:0] prefetch_second;
    logic [191:0] next_word;
    logic [191:0] current_first;
    logic [191:0] current_second;

    // words landing from the banks: prefetch pair, then one new word per group
    for (genvar t = 0; t < 3; t++) begin : g_land
        logic         gclk;
        logic [191:0] held;

        mvu_clock_gate u_gate (
            .clk     (clk),
            .enable  (land[t]),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            held <= line_data;
        end

        if (t == 0) begin : g_prefetch_first
            assign prefetch_first = held;
        end else if (t == 1) begin : g_prefetch_second
            assign prefetch_second = held;
        end else begin : g_next
            assign next_word = held;
        end
    end

    // current pair
    logic current_clock;

    mvu_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (transfer),
        .scan_en (scan_en),
        .gclk    (current_clock)
    );

    always_ff @(posedge current_clock) begin
        current_first  <= from_prefetch ? prefetch_first : current_second;
        current_second <= from_prefetch ? prefetch_second : next_word;
    end

    // Pixel x sits at byte 4 of the pair in a group's second half and byte 8 in its first.
    // Column -1 of stripe 0 and column 1920 of stripe 3 read the edge column instead.
    logic [3:0] offset [3];

    for (genvar j = 0; j < 3; j++) begin : g_offset
        logic [3:0] plain;

        assign plain = (align_odd ? 4'd7 : 4'd3) + 4'(align_pixel) + 4'(j);

        if (j == 0) begin : g_left_edge
            assign offset[j] = (stripe_id == 2'd0 && align_first_half && align_pixel == 2'd0) ? 4'd4 : plain;
        end else if (j == 2) begin : g_right_edge
            assign offset[j] = (stripe_id == 2'd3 && align_last_half && align_pixel == 2'd3) ? 4'd11 : plain;
        end else begin : g_middle
            assign offset[j] = plain;
        end
    end

    logic [127:0] pair [3];

    for (genvar line = 0; line < 3; line++) begin : g_pair
        assign pair[line] = {current_second[64*line +: 64], current_first[64*line +: 64]};
    end

    always_ff @(posedge clk) begin
        for (int line = 0; line < 3; line++) begin
            for (int j = 0; j < 3; j++) begin
                window[8*(3*line + j) +: 8] <= pair[line][8*offset[j] +: 8];
            end
        end
    end

endmodule
