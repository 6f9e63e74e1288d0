// Block vectors kept by this stripe, their queue and the candidate field. Kept beats wait
// in a 16-entry queue that writes the field only in cycles without a field read, and the
// first entry of a block row waits until the output rows have released its slot. Each
// slot remembers the vector frame that filled it, so that rows and frame ends release
// the right slots. A vector frame takes the number of the luma frame it belongs to, the
// newest when it starts, so that a luma frame without vectors leaves no offset behind,
// and the slots of an older frame are released as soon as none of its rows is left.
module mvu_stripe_vector_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  stripe_id,
    input  logic [7:0]  block_rows,

    input  logic        beat_valid,
    input  logic        beat_sof,
    input  logic        beat_eol,
    input  logic [23:0] beat_data,
    output logic        ready,

    input  logic        field_read,
    input  logic [7:0]  field_read_addr,
    output logic [31:0] field_data,

    input  logic        row_start,
    input  logic        row_first,
    input  logic [7:0]  row_needed,
    input  logic        row_release,
    input  logic [1:0]  release_slot,
    input  logic        frame_end,
    input  logic [1:0]  luma_frame,
    input  logic        luma_start,
    input  logic [1:0]  row_frame,
    input  logic        older_live,

    output logic        vector_underrun,
    output logic        length_error
);

    localparam int ENTRIES = 16;
    localparam logic [4:0] READY_LIMIT = 5'd10;

    function automatic logic [7:0] field_base(input logic [1:0] field_slot);
        case (field_slot)
            2'd1: return 8'd85;
            2'd2: return 8'd170;
            default: return 8'd0;
        endcase
    endfunction

    // position in the vector frame
    logic       in_frame;
    logic [7:0] column;
    logic [7:0] block_row;
    logic [1:0] row_slot;
    logic [1:0] frame;

    logic       active;
    logic [7:0] current_column;
    logic [7:0] current_row;
    logic [1:0] current_slot;
    logic [1:0] current_frame;
    logic       row_end;
    logic       row_valid;

    assign active = beat_valid && (beat_sof || in_frame);
    assign current_column = beat_sof ? 8'd0 : column;
    assign current_row = beat_sof ? 8'd0 : block_row;
    assign current_slot = beat_sof ? 2'd0 : row_slot;
    assign current_frame = beat_sof ? luma_frame + 2'(luma_start) : frame;
    assign row_end = current_column == 8'd239;
    assign row_valid = current_row < block_rows;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame  <= 1'b0;
            column    <= 8'd0;
            block_row <= 8'd0;
            row_slot  <= 2'd0;
            frame     <= 2'd0;
        end else if (active) begin
            in_frame <= 1'b1;
            frame    <= current_frame;
            if (row_end) begin
                column    <= 8'd0;
                block_row <= current_row == 8'hff ? current_row : current_row + 8'd1;
                row_slot  <= current_slot == 2'd2 ? 2'd0 : current_slot + 2'd1;
            end else begin
                column    <= current_column + 8'd1;
                block_row <= current_row;
                row_slot  <= current_slot;
            end
        end
    end

    assign length_error = active && row_valid && beat_eol != row_end;

    // block columns 60k-13 to 60k+71 that exist
    logic [7:0] first_column;
    logic [7:0] last_column;
    logic [7:0] column_base;
    logic       kept;

    assign column_base = 8'd60 * {6'd0, stripe_id};
    assign first_column = stripe_id == 2'd0 ? 8'd0 : column_base - 8'd13;
    assign last_column = stripe_id == 2'd3 ? 8'd239 : column_base + 8'd71;
    assign kept = active && row_valid && current_column >= first_column && current_column <= last_column;

    // The clamped dy and the range flag ride in the free upper bits of the field word.
    logic signed [7:0] dx;
    logic signed [7:0] dy;
    logic signed [4:0] dy_clamped;
    logic              out_of_range;

    assign dx = beat_data[7:0];
    assign dy = beat_data[15:8];
    assign dy_clamped = dy > 8'sd8 ? 5'sd8 : (dy < -8'sd8 ? -5'sd8 : 5'(dy));
    assign out_of_range = dx > 8'sd96 || dx < -8'sd96 || dy > 8'sd8 || dy < -8'sd8;

    logic [43:0] push_entry;
    assign push_entry = {current_frame,
                         current_column == first_column,
                         current_column == last_column,
                         field_base(current_slot) + current_column - column_base + 8'd13,
                         out_of_range, 2'b00, dy_clamped, beat_data[23:0]};

    // queue
    logic [43:0] entries [ENTRIES];
    logic [3:0]  head;
    logic [3:0]  tail;
    logic [4:0]  count;
    logic        pop;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        gclk;
        logic [43:0] stored;

        mvu_clock_gate u_gate (
            .clk     (clk),
            .enable  (kept && tail == 4'(i)),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            stored <= push_entry;
        end

        assign entries[i] = stored;
    end

    logic [4:0] count_next;
    assign count_next = count + 5'(kept) - 5'(pop);

    // Ready falls at ten entries, which leaves room for the six kept beats still in flight.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 4'd0;
            tail  <= 4'd0;
            count <= 5'd0;
            ready <= 1'b0;
        end else begin
            if (kept) begin
                tail <= tail + 4'd1;
            end
            if (pop) begin
                head <= head + 4'd1;
            end
            count <= count_next;
            ready <= count_next < READY_LIMIT;
        end
    end

    // head entry
    logic [1:0]  head_frame;
    logic        head_first;
    logic        head_last;
    logic [7:0]  head_addr;
    logic [31:0] head_word;
    logic [1:0]  head_slot;

    assign {head_frame, head_first, head_last, head_addr, head_word} = entries[head];
    assign head_slot = head_addr >= 8'd170 ? 2'd2 : (head_addr >= 8'd85 ? 2'd1 : 2'd0);

    // slots of the field
    logic [2:0] slot_held;
    logic [5:0] slot_frame;
    logic [1:0] output_frame;
    logic [7:0] rows_written [4];

    logic head_slot_held;
    assign head_slot_held = head_slot == 2'd2 ? slot_held[2] : (head_slot == 2'd1 ? slot_held[1] : slot_held[0]);
    assign pop = count != 5'd0 && !field_read && (!head_first || !head_slot_held);

    logic [1:0] frame_now;
    assign frame_now = row_start && row_first ? row_frame : output_frame;

    for (genvar s = 0; s < 3; s++) begin : g_slot
        logic claim;
        logic free;

        assign claim = pop && head_first && head_slot == 2'(s);
        assign free = (row_start && row_release && release_slot == 2'(s) && slot_frame[2*s +: 2] == frame_now)
                   || (row_start && row_first && slot_frame[2*s +: 2] != frame_now)
                   || (frame_end && slot_frame[2*s +: 2] == output_frame)
                   || (!older_live && slot_frame[2*s +: 2] != luma_frame);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_held[s]        <= 1'b0;
                slot_frame[2*s +: 2] <= 2'd0;
            end else if (claim) begin
                slot_held[s]        <= 1'b1;
                slot_frame[2*s +: 2] <= head_frame;
            end else if (free) begin
                slot_held[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_frame <= 2'd0;
        end else begin
            output_frame <= frame_now;
        end
    end

    // Block rows written of each luma frame's vector frame. A luma frame starts with none,
    // so one whose vector frame never comes, or comes short, is judged by its own count.
    for (genvar f = 0; f < 4; f++) begin : g_rows_written
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rows_written[f] <= 8'd0;
            end else if (luma_start && luma_frame + 2'd1 == 2'(f)) begin
                rows_written[f] <= 8'd0;
            end else if (pop && head_last && head_frame == 2'(f)) begin
                rows_written[f] <= rows_written[f] + 8'd1;
            end
        end
    end

    assign vector_underrun = row_start && rows_written[frame_now] <= row_needed;

    // candidate field
    mvu_sram_256x32 u_field (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (field_read || pop),
        .write   (!field_read),
        .addr    (field_read ? field_read_addr : head_addr),
        .wdata   (head_word),
        .rdata   (field_data)
    );

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(kept && !pop && count == 5'(ENTRIES)));
    // verilator lint_on SYNCASYNCNET

endmodule
