// Fixed schedule of one output row. A row starts with an eight-cycle window that reads
// its first four vectors and frame n's first two words, then the fetch runs 120 windows
// of eight cycles, the window of half group h ending as its evaluation begins. Each
// window type reads its streams at fixed cycles, and the evaluation follows the fetch by
// eight cycles. A new row's first window may overlap the last window of the row before.
module mvu_stripe_sequencer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [1:0]        stripe_id,

    input  logic              fire,
    input  logic [4:0]        row_slot,
    input  logic [5:0]        row_period,
    input  logic signed [4:0] row_low,
    input  logic signed [4:0] row_high,
    input  logic [7:0]        field_low,
    input  logic [7:0]        field_high,
    input  logic [5:0]        past_banks,
    input  logic [5:0]        past_newest,
    input  logic              row_first,
    input  logic              row_last,

    output logic              row_start,
    output logic              frame_end,
    output logic              row_busy,

    output logic              field_read,
    output logic [7:0]        field_read_addr,
    output logic [3:0]        vector_load,

    output logic [3:0]        calc,
    output logic [6:0]        calc_half,
    output logic [17:0]       calc_below,
    output logic [17:0]       calc_above,
    output logic [20:0]       calc_base,
    output logic [20:0]       calc_base_up,
    output logic [20:0]       calc_base_down,
    output logic [4:0]        calc_slot_low,
    output logic [4:0]        calc_slot_high,
    output logic [5:0]        calc_newest_low,
    output logic [5:0]        calc_newest_high,
    output logic [5:0]        calc_newest_base,
    output logic [3:0]        capture,
    output logic [3:0]        copy,

    output logic              read_valid,
    output logic              read_past,
    output logic [1:0]        read_stream,
    output logic              read_second,
    output logic              read_pair,
    output logic [6:0]        read_past_word,
    output logic [1:0]        read_past_target,
    output logic [5:0]        read_past_banks,
    output logic [3:0]        read_past_mask,
    output logic [5:0]        read_past_newest,

    output logic              transfer,
    output logic              past_transfer,
    output logic              past_from_prefetch,

    output logic              align_second,
    output logic [1:0]        align_pixel,
    output logic              align_odd,
    output logic              align_first_half,
    output logic              align_last_half,
    output logic              align_left_parity,

    output logic              select_valid,
    output logic              select_second,
    output logic              select_sof,
    output logic              select_eol
);

    localparam logic [6:0] LAST_HALF = 7'd119;

    function automatic logic [3:0] one_hot(input logic [1:0] stream);
        return 4'b0001 << stream;
    endfunction

    // row-start window
    logic       prefetch_active;
    logic [2:0] prefetch_cycle;
    logic       prefetch_active_next;
    logic [2:0] prefetch_cycle_next;
    logic       fetch_start;

    assign fetch_start = prefetch_active && prefetch_cycle == 3'd7;

    always_comb begin
        prefetch_active_next = prefetch_active;
        prefetch_cycle_next  = prefetch_cycle;
        if (fire) begin
            prefetch_active_next = 1'b1;
            prefetch_cycle_next  = 3'd0;
        end else if (prefetch_active) begin
            prefetch_active_next = prefetch_cycle != 3'd7;
            prefetch_cycle_next  = prefetch_cycle + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_active <= 1'b0;
            prefetch_cycle  <= 3'd0;
        end else begin
            prefetch_active <= prefetch_active_next;
            prefetch_cycle  <= prefetch_cycle_next;
        end
    end

    assign row_start = prefetch_active && prefetch_cycle == 3'd0;

    // fetch windows
    logic       fetch_active;
    logic [6:0] fetch_half;
    logic [2:0] fetch_cycle;
    logic       fetch_active_next;
    logic [6:0] fetch_half_next;
    logic [2:0] fetch_cycle_next;
    logic       eval_start;

    assign eval_start = fetch_active && fetch_half == 7'd0 && fetch_cycle == 3'd7;

    always_comb begin
        fetch_active_next = fetch_active;
        fetch_half_next   = fetch_half;
        fetch_cycle_next  = fetch_cycle;
        if (fetch_start) begin
            fetch_active_next = 1'b1;
            fetch_half_next   = 7'd0;
            fetch_cycle_next  = 3'd0;
        end else if (fetch_active) begin
            fetch_cycle_next = fetch_cycle + 3'd1;
            if (fetch_cycle == 3'd7) begin
                fetch_active_next = fetch_half != LAST_HALF;
                fetch_half_next   = fetch_half + 7'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_half   <= 7'd0;
            fetch_cycle  <= 3'd0;
        end else begin
            fetch_active <= fetch_active_next;
            fetch_half   <= fetch_half_next;
            fetch_cycle  <= fetch_cycle_next;
        end
    end

    // row state of the fetch, taken from the schedule when the fetch starts
    logic [4:0]        fetch_slot;
    logic [5:0]        fetch_period;
    logic signed [4:0] fetch_low;
    logic signed [4:0] fetch_high;
    logic [7:0]        fetch_field_low;
    logic [7:0]        fetch_field_high;
    logic [5:0]        fetch_past_banks;
    logic [5:0]        fetch_past_newest;
    logic              fetch_first;
    logic              fetch_last;
    logic              fetch_clock;

    mvu_clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (fetch_start),
        .scan_en (scan_en),
        .gclk    (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
        fetch_slot        <= row_slot;
        fetch_period      <= row_period;
        fetch_low         <= row_low;
        fetch_high        <= row_high;
        fetch_field_low   <= field_low;
        fetch_field_high  <= field_high;
        fetch_past_banks  <= past_banks;
        fetch_past_newest <= past_newest;
        fetch_first       <= row_first;
        fetch_last        <= row_last;
    end

    assign frame_end = fetch_active && fetch_half == LAST_HALF && fetch_cycle == 3'd0 && fetch_last;

    // a row in its start window or fetch, the cycles in which it may read the field
    assign row_busy = prefetch_active || fetch_active;

    // evaluation windows
    logic       eval_active;
    logic [6:0] eval_half;
    logic [2:0] eval_cycle;
    logic       eval_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_active <= 1'b0;
            eval_half   <= 7'd0;
            eval_cycle  <= 3'd0;
            eval_first  <= 1'b0;
        end else if (eval_start) begin
            eval_active <= 1'b1;
            eval_half   <= 7'd0;
            eval_cycle  <= 3'd0;
            eval_first  <= fetch_first;
        end else if (eval_active) begin
            eval_cycle <= eval_cycle + 3'd1;
            if (eval_cycle == 3'd7) begin
                eval_active <= eval_half != LAST_HALF;
                eval_half   <= eval_half + 7'd1;
            end
        end
    end

    // Streams are numbered 2r + c for block row n + r and block column parity c. In the
    // group of half group h the left candidates sit in parity (ceil(h/2) + 1) mod 2, which
    // is the inverse of h[1] xor h[0].
    logic       left;
    logic [1:0] left0;
    logic [1:0] right0;
    logic [1:0] left1;
    logic [1:0] right1;
    logic       row_window;
    logic       first_half;
    logic       second_half;

    assign left = ~(fetch_half[1] ^ fetch_half[0]);
    assign left0 = {1'b0, left};
    assign right0 = {1'b0, ~left};
    assign left1 = {1'b1, left};
    assign right1 = {1'b1, ~left};
    assign row_window = fetch_active && fetch_half == 7'd0;
    assign first_half = fetch_active && fetch_half[0];
    assign second_half = fetch_active && !fetch_half[0] && fetch_half != 7'd0;

    // Bank reads are decoded from the counters' next state and registered, so the read
    // address starts from flops.
    logic       next_row_window;
    logic       next_first_half;
    logic       next_second_half;
    logic       next_left;
    logic       fetch_read_next;
    logic       fetch_past_next;
    logic [1:0] stream_next;
    logic       second_next;
    logic       prefetch_read_next;

    assign next_row_window = fetch_active_next && fetch_half_next == 7'd0;
    assign next_first_half = fetch_active_next && fetch_half_next[0];
    assign next_second_half = fetch_active_next && !fetch_half_next[0] && fetch_half_next != 7'd0;
    assign next_left = ~(fetch_half_next[1] ^ fetch_half_next[0]);

    always_comb begin
        fetch_read_next = 1'b0;
        fetch_past_next = 1'b0;
        stream_next     = 2'd0;
        second_next     = 1'b0;
        if (next_row_window) begin
            fetch_read_next = 1'b1;
            stream_next     = {fetch_cycle_next[2], fetch_cycle_next[1] ? ~next_left : next_left};
            second_next     = fetch_cycle_next[0];
        end else if (next_first_half) begin
            fetch_read_next = fetch_cycle_next <= 3'd5;
            stream_next     = fetch_cycle_next[2] ? {fetch_cycle_next[0], next_left}
                                                  : {fetch_cycle_next[1], ~next_left};
            second_next     = fetch_cycle_next[0] || fetch_cycle_next[2];
        end else if (next_second_half) begin
            fetch_read_next = fetch_cycle_next <= 3'd4;
            fetch_past_next = fetch_cycle_next == 3'd4;
            stream_next     = {fetch_cycle_next[1], fetch_cycle_next[0] ? ~next_left : next_left};
            second_next     = 1'b1;
        end
    end

    // The row-start window's own decodes look at the current count, not at fire, which
    // only restarts the window at cycle 0.
    assign prefetch_read_next = prefetch_active && (prefetch_cycle == 3'd5 || prefetch_cycle == 3'd6);

    logic fetch_read;
    logic prefetch_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_read       <= 1'b0;
            prefetch_read    <= 1'b0;
            read_past        <= 1'b0;
            read_stream      <= 2'd0;
            read_second      <= 1'b0;
            read_pair        <= 1'b0;
            read_past_word   <= 7'd0;
            read_past_target <= 2'd0;
        end else begin
            fetch_read       <= fetch_read_next;
            prefetch_read    <= prefetch_read_next;
            read_past        <= fetch_past_next || prefetch_read_next;
            read_stream      <= stream_next;
            read_second      <= second_next;
            read_pair        <= next_row_window || (next_first_half && !fetch_cycle_next[2]);
            read_past_word   <= prefetch_read_next ? {6'd6, ~prefetch_cycle[0]}
                                                   : 7'(fetch_half_next >> 1) + 7'd13;
            read_past_target <= prefetch_read_next ? {1'b0, ~prefetch_cycle[0]} : 2'd2;
        end
    end

    assign read_valid = fetch_read || prefetch_read;
    assign read_past_banks = prefetch_read ? past_banks : fetch_past_banks;

    function automatic logic [3:0] bank_mask(input logic [5:0] banks);
        return (4'b0001 << banks[1:0]) | (4'b0001 << banks[3:2]) | (4'b0001 << banks[5:4]);
    endfunction

    logic [3:0] past_mask;
    logic [3:0] fetch_past_mask;

    assign past_mask = bank_mask(past_banks);
    assign fetch_past_mask = bank_mask(fetch_past_banks);
    assign read_past_mask = prefetch_read ? past_mask : fetch_past_mask;
    assign read_past_newest = prefetch_read ? past_newest : fetch_past_newest;

    // field reads, landing in the stream's vector register a cycle later
    logic       prefetch_field;
    logic       fetch_field;
    logic [1:0] field_stream;
    logic [7:0] field_column;
    logic [7:0] column_next;

    assign prefetch_field = prefetch_active && prefetch_cycle <= 3'd3;
    assign fetch_field = (row_window && fetch_cycle <= 3'd1)
                      || (second_half && (fetch_cycle == 3'd5 || fetch_cycle == 3'd6));

    // Block column m of group m sits at field column m - 60k + 13, clamped at the frame's edges.
    assign column_next = 8'(fetch_half >> 1) + 8'd14;

    always_comb begin
        if (prefetch_field) begin
            field_stream = {prefetch_cycle[0], prefetch_cycle[1]};
            field_column = (prefetch_cycle[1] && stripe_id != 2'd0) ? 8'd12 : 8'd13;
        end else begin
            field_stream = {row_window ? fetch_cycle[0] : fetch_cycle[1], left};
            field_column = (stripe_id == 2'd3 && column_next > 8'd72) ? 8'd72 : column_next;
        end
    end

    assign field_read = prefetch_field || fetch_field;
    assign field_read_addr = (prefetch_field ? (field_stream[1] ? field_high : field_low)
                                             : (field_stream[1] ? fetch_field_high : fetch_field_low))
                           + field_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_load <= 4'd0;
        end else begin
            vector_load <= field_read ? one_hot(field_stream) : 4'd0;
        end
    end

    // Vectors of the row-start window are turned into fetch state as they land, once the
    // row before has made its last read on that stream. All later ones wait in the
    // stream's vector register until the cycle before their first read. The calculation
    // is decoded from the counters' next state and registered, like the reads.
    logic       prefetch_calc_next;
    logic       fetch_calc_next;
    logic [1:0] calc_stream_next;
    logic       prefetch_calc;
    logic       fetch_calc;

    assign prefetch_calc_next = prefetch_active && prefetch_cycle >= 3'd1 && prefetch_cycle <= 3'd4;
    assign fetch_calc_next = (fetch_active_next && !fetch_half_next[0] && fetch_cycle_next == 3'd7)
                          || (next_first_half && fetch_cycle_next == 3'd1);
    assign calc_stream_next = prefetch_calc_next ? {~prefetch_cycle[0], prefetch_cycle == 3'd3 || prefetch_cycle == 3'd4}
                            : (fetch_half_next[0] ? {1'b1, ~next_left} : {1'b0, next_left});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_calc <= 1'b0;
            fetch_calc    <= 1'b0;
            calc          <= 4'd0;
            calc_half     <= 7'd0;
        end else begin
            prefetch_calc <= prefetch_calc_next;
            fetch_calc    <= fetch_calc_next;
            calc          <= (prefetch_calc_next || fetch_calc_next) ? one_hot(calc_stream_next) : 4'd0;
            calc_half     <= prefetch_calc_next ? 7'd0
                           : (fetch_half_next[0] ? fetch_half_next : fetch_half_next + 7'd1);
        end
    end

    // Window rows of a new candidate are rows y + dy + i - 1 (i = 0 to 2), clamped to the
    // frame, in slot (q + dy + i - 1) mod 20. All but dy is known for the row, so the row
    // limits, slot bases and clamped slots are registered ahead of the calculation.
    function automatic logic [4:0] wrap20(input logic signed [6:0] sum);
        return 5'(sum < 7'sd0 ? sum + 7'sd20 : (sum >= 7'sd20 ? sum - 7'sd20 : sum));
    endfunction

    logic [4:0]        source_slot;
    logic [5:0]        source_period;
    logic signed [4:0] source_low;
    logic signed [4:0] source_high;

    assign source_slot = prefetch_calc_next ? row_slot : fetch_slot;
    assign source_period = prefetch_calc_next ? row_period : fetch_period;
    assign source_low = prefetch_calc_next ? row_low : fetch_low;
    assign source_high = prefetch_calc_next ? row_high : fetch_high;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            calc_below[6*i +: 6]     <= 6'(source_low) - 6'(i - 1);
            calc_above[6*i +: 6]     <= 6'(source_high) - 6'(i - 1);
            calc_base[7*i +: 7]      <= 7'(source_slot) + 7'(i - 1);
            calc_base_up[7*i +: 7]   <= 7'(source_slot) + 7'(i - 1) + 7'd20;
            calc_base_down[7*i +: 7] <= 7'(source_slot) + 7'(i - 1) - 7'd20;
        end
        calc_slot_low    <= wrap20(7'(source_slot) + 7'(source_low));
        calc_slot_high   <= wrap20(7'(source_slot) + 7'(source_high));
        calc_newest_low  <= source_period + 6'(source_low);
        calc_newest_high <= source_period + 6'(source_high);
        calc_newest_base <= source_period + 6'd1;
    end

    // capture of the pair's positions and vector at the stream's last read of a window
    always_comb begin
        capture = 4'd0;
        if (row_window && fetch_cycle[0]) begin
            capture = one_hot({fetch_cycle[2], fetch_cycle[1] ? ~left : left});
        end else if (first_half) begin
            case (fetch_cycle)
                3'd1: capture = one_hot(right0);
                3'd3: capture = one_hot(right1);
                3'd4: capture = one_hot(left0);
                3'd5: capture = one_hot(left1);
                default: capture = 4'd0;
            endcase
        end else if (second_half) begin
            case (fetch_cycle)
                3'd1: capture = one_hot(left0) | one_hot(right0);
                3'd2: capture = one_hot(left1);
                3'd3: capture = one_hot(right1);
                default: capture = 4'd0;
            endcase
        end
    end

    // A continuing stream keeps one word of its pair, copied as the pairs change over.
    always_comb begin
        copy = 4'd0;
        if (fetch_cycle == 3'd1) begin
            if (first_half) begin
                copy = one_hot(left0) | one_hot(left1);
            end else if (second_half) begin
                copy = 4'b1111;
            end
        end
    end

    // pair changeover at the second cycle of each half group
    assign transfer = eval_active && eval_cycle == 3'd1;
    assign past_transfer = transfer && !eval_half[0];
    assign past_from_prefetch = eval_half == 7'd0;

    // evaluation tokens, stage 0
    logic [9:0] token_zero;

    assign token_zero = {eval_active,
                         eval_cycle[0],
                         eval_cycle[2:1],
                         eval_half[0],
                         eval_half == 7'd0,
                         eval_half == LAST_HALF,
                         ~(eval_half[1] ^ eval_half[0]),
                         eval_first && eval_half == 7'd0 && eval_cycle[2:1] == 2'd0,
                         eval_half == LAST_HALF && eval_cycle[2:1] == 2'd3};

    // delay to the alignment stage and to the pre-compare stage
    logic [9:0] token_one;
    logic [9:0] token_two;
    logic [3:0] token_later [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_one <= 10'd0;
            token_two <= 10'd0;
            for (int i = 0; i < 5; i++) begin
                token_later[i] <= 4'd0;
            end
        end else begin
            token_one <= token_zero;
            token_two <= token_one;
            token_later[0] <= {token_two[9], token_two[8], token_two[1], token_two[0]};
            for (int i = 1; i < 5; i++) begin
                token_later[i] <= token_later[i-1];
            end
        end
    end

    assign {align_second, align_pixel, align_odd, align_first_half,
            align_last_half, align_left_parity} = token_two[8:2];
    assign {select_valid, select_second, select_sof, select_eol} = token_later[4];

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_read_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(fetch_read && prefetch_read));
    no_field_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(prefetch_field && fetch_field));
    no_calc_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(prefetch_calc && fetch_calc));
    // verilator lint_on SYNCASYNCNET

endmodule
