// One candidate stream. Its fetch state addresses the three lines of the candidate's
// window and moves four columns each half group. Each line holds two pairs of words: the
// next pair fills during a half group's window while the current pair feeds the
// alignment, and the two change over at the half-group boundary. Positions and vector
// go with the pair, since the fetch state has moved on by the time the pair is used.
module mvu_stripe_stream (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [1:0]        stripe_id,

    input  logic              vector_load,
    input  logic [31:0]       vector_data,

    input  logic              calc,
    input  logic [6:0]        calc_half,
    input  logic [17:0]       calc_below,
    input  logic [17:0]       calc_above,
    input  logic [20:0]       calc_base,
    input  logic [20:0]       calc_base_up,
    input  logic [20:0]       calc_base_down,
    input  logic [4:0]        calc_slot_low,
    input  logic [4:0]        calc_slot_high,
    input  logic [5:0]        calc_newest_low,
    input  logic [5:0]        calc_newest_high,
    input  logic [5:0]        calc_newest_base,
    input  logic              capture,

    output logic [14:0]       fetch_slots,
    output logic [3:0]        fetch_banks,
    output logic [6:0]        fetch_word,
    output logic [5:0]        fetch_newest,

    input  logic              land,
    input  logic              land_shift,
    input  logic              copy,
    input  logic [191:0]      line_data,
    input  logic              transfer,

    output logic [383:0]      current_words,
    output logic [23:0]       current_positions,
    output logic [24:0]       current_vector
);

    // Stored columns count from 480k-100. The frame's columns 0 and 1919 bound stripes
    // 0 and 3, and stripe 3's pair never starts past word 71.
    logic [9:0] column_low;
    logic [9:0] column_high;
    logic [9:0] word_column_high;

    assign column_low = stripe_id == 2'd0 ? 10'd100 : 10'd0;
    assign column_high = stripe_id == 2'd3 ? 10'd579 : 10'd1023;
    assign word_column_high = stripe_id == 2'd3 ? 10'd575 : 10'd1023;

    function automatic logic [6:0] pair_word(input logic [9:0] column,
                                             input logic [9:0] low,
                                             input logic [9:0] high);
        return 7'((column < low ? low : (column > high ? high : column)) >> 3);
    endfunction

    // vector as read from the field, whose bits 30:29 are spare
    logic        unused;
    logic [29:0] vector;
    logic        vector_clock;

    assign unused = &{1'b0, vector_data[30:29]};

    mvu_clock_gate u_vector_gate (
        .clk     (clk),
        .enable  (vector_load),
        .scan_en (scan_en),
        .gclk    (vector_clock)
    );

    always_ff @(posedge vector_clock) begin
        vector <= {vector_data[31], vector_data[28:0]};
    end

    // Window rows of a new candidate, clamped to the frame, and their slots mod 20. Line i
    // takes the clamped slot when dy is past its limit, else its base plus dy, wrapped.
    logic signed [7:0] dx;
    logic signed [4:0] dy_clamped;
    logic signed [7:0] dx_clamped;
    logic [14:0]       slots_new;
    logic [5:0]        newest_new;
    logic [9:0]        column_new;

    assign dx = vector[7:0];
    assign dy_clamped = vector[28:24];
    assign dx_clamped = dx > 8'sd96 ? 8'sd96 : (dx < -8'sd96 ? -8'sd96 : dx);

    for (genvar i = 0; i < 3; i++) begin : g_line
        logic              below;
        logic              above;
        logic signed [6:0] plain;
        logic signed [6:0] up;
        logic signed [6:0] down;

        assign below = 6'(dy_clamped) < $signed(calc_below[6*i +: 6]);
        assign above = 6'(dy_clamped) > $signed(calc_above[6*i +: 6]);
        assign plain = $signed(calc_base[7*i +: 7]) + 7'(dy_clamped);
        assign up = $signed(calc_base_up[7*i +: 7]) + 7'(dy_clamped);
        assign down = $signed(calc_base_down[7*i +: 7]) + 7'(dy_clamped);
        assign slots_new[5*i +: 5] = below ? calc_slot_low
                                   : (above ? calc_slot_high
                                   : 5'(plain < 7'sd0 ? up : (down >= 7'sd0 ? down : plain)));

        if (i == 2) begin : g_newest
            assign newest_new = below ? calc_newest_low
                              : (above ? calc_newest_high : calc_newest_base + 6'(dy_clamped));
        end
    end

    assign column_new = {1'b0, calc_half, 2'b00} + 10'd99 + 10'(dx_clamped);

    // fetch state
    logic [24:0] fetch_vector;
    logic [9:0]  fetch_column;
    logic        fetch_step;
    logic        fetch_clock;
    logic [9:0]  column_next;
    logic [6:0]  word_next;

    assign column_next = fetch_column + 10'd4;
    assign word_next = pair_word(column_next, column_low, word_column_high);

    mvu_clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (calc || capture),
        .scan_en (scan_en),
        .gclk    (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
        if (calc) begin
            fetch_vector <= {vector[29], vector[23:0]};
            fetch_slots  <= slots_new;
            fetch_banks  <= (4'b0001 << slots_new[1:0]) | (4'b0001 << slots_new[6:5])
                          | (4'b0001 << slots_new[11:10]);
            fetch_newest <= newest_new;
            fetch_column <= column_new;
            fetch_word   <= pair_word(column_new, column_low, word_column_high);
            fetch_step   <= 1'b0;
        end else begin
            fetch_column <= column_next;
            fetch_word   <= word_next;
            fetch_step   <= word_next != fetch_word;
        end
    end

    // Byte positions of the half group's six columns within the pair (words w and w+1).
    logic [23:0] positions;

    for (genvar d = 0; d < 6; d++) begin : g_position
        logic [9:0] column;

        assign column = fetch_column + 10'(d);
        assign positions[4*d +: 4] = 4'(column < column_low ? column_low
                                       : (column > column_high ? column_high : column))
                                   ^ {fetch_word[0], 3'b000};
    end

    // Next pair. Words from the banks land only in the second word, so that nothing but
    // the bank mux lies between a bank and this register.
    logic [63:0] next_first [3];
    logic [63:0] next_second [3];
    logic [23:0] next_positions;
    logic [24:0] next_vector;
    logic        first_clock;
    logic        second_clock;
    logic        capture_clock;

    // A new pair's first word moves on when its second lands. A continuing candidate whose
    // pair moved by a word keeps the old second word as its first.
    mvu_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (land_shift || (copy && fetch_step)),
        .scan_en (scan_en),
        .gclk    (first_clock)
    );

    mvu_clock_gate u_second_gate (
        .clk     (clk),
        .enable  (land),
        .scan_en (scan_en),
        .gclk    (second_clock)
    );

    mvu_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always_ff @(posedge first_clock) begin
        next_first <= next_second;
    end

    always_ff @(posedge second_clock) begin
        for (int i = 0; i < 3; i++) begin
            next_second[i] <= line_data[64*i +: 64];
        end
    end

    always_ff @(posedge capture_clock) begin
        next_positions <= positions;
        next_vector    <= fetch_vector;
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
        for (int i = 0; i < 3; i++) begin
            current_words[128*i +: 128] <= {next_second[i], next_first[i]};
        end
        current_positions <= next_positions;
        current_vector    <= next_vector;
    end

endmodule
