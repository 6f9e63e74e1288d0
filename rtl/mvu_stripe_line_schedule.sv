// Queue of ten row start times. Each period that carries a frame n+1 row leaves the
// cycle at which its first beat reached the input register, plus the fixed delay to the
// row's start. When that cycle comes the row starts, whatever the input does by then, so
// the output keeps its ten-line latency. The row's window rows, field slots and frame n
// banks are derived from the head entry while it waits. A frame cut short by the next
// tuser loses its rows that have not started, which are the newest entries, and the
// schedule counts the rows of older frames still to start, so that the field can release
// an older vector frame's slots once none of its rows is left.
module mvu_stripe_line_schedule #(
    parameter int FIRE_DELAY = 9567
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [7:0]        block_rows,

    input  logic              push,
    input  logic [5:0]        push_period,
    input  logic [4:0]        push_slot,
    input  logic [10:0]       push_row,
    input  logic              frame_start,
    input  logic              frame_cut,
    input  logic [3:0]        cut_rows,
    input  logic [1:0]        frame_count,

    output logic              fire,
    output logic [4:0]        row_slot,
    output logic [5:0]        row_period,
    output logic signed [4:0] row_low,
    output logic signed [4:0] row_high,
    output logic [7:0]        field_low,
    output logic [7:0]        field_high,
    output logic [5:0]        past_banks,
    output logic [5:0]        past_newest,
    output logic              row_first,
    output logic              row_last,
    output logic              row_release,
    output logic [1:0]        release_slot,
    output logic [7:0]        row_needed,
    output logic [1:0]        row_frame,
    output logic              older_waiting,
    output logic              row_older
);

    localparam int ENTRIES = 10;

    function automatic logic [1:0] modulo3(input logic [7:0] value);
        logic [1:0] remainder;
        remainder = 2'd0;
        for (int i = 7; i >= 0; i--) begin
            case ({remainder, value[i]})
                3'b000: remainder = 2'd0;
                3'b001: remainder = 2'd1;
                3'b010: remainder = 2'd2;
                3'b011: remainder = 2'd0;
                3'b100: remainder = 2'd1;
                3'b101: remainder = 2'd2;
                default: remainder = 2'd0;
            endcase
        end
        return remainder;
    endfunction

    function automatic logic [7:0] field_base(input logic [1:0] field_slot);
        case (field_slot)
            2'd1: return 8'd85;
            2'd2: return 8'd170;
            default: return 8'd0;
        endcase
    endfunction

    // cycle count
    logic [13:0] now;
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 14'd0;
        end else begin
            now <= now + 14'd1;
        end
    end

    // entries
    logic [35:0] entries [ENTRIES];
    logic [3:0]  head;
    logic [3:0]  tail;
    logic [3:0]  count;

    // rows of a frame cut short that have not started, the newest entries
    logic [3:0] remaining;
    logic [3:0] drop;
    logic [3:0] write_index;

    assign remaining = count - 4'(fire);
    assign drop = !frame_cut ? 4'd0 : (cut_rows < remaining ? cut_rows : remaining);
    assign write_index = tail >= drop ? tail - drop : tail + 4'(ENTRIES) - drop;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        gclk;
        logic [35:0] stored;

        mvu_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && write_index == 4'(i)),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            stored <= {now + 14'(FIRE_DELAY), push_period, push_slot, push_row};
        end

        assign entries[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 4'd0;
            tail  <= 4'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                tail <= write_index == 4'(ENTRIES - 1) ? 4'd0 : write_index + 4'd1;
            end else begin
                tail <= write_index;
            end
            if (fire) begin
                head <= head == 4'(ENTRIES - 1) ? 4'd0 : head + 4'd1;
            end
            count <= remaining - drop + 4'(push);
        end
    end

    // Rows of frames older than the newest, still to start, and whether the row in
    // progress is one. At a frame start every row left is older, and the row in progress
    // too; later the oldest rows start first.
    logic [3:0] older;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older     <= 4'd0;
            row_older <= 1'b0;
        end else begin
            if (frame_start) begin
                older <= remaining - drop;
            end else if (fire && older != 4'd0) begin
                older <= older - 4'd1;
            end
            if (frame_start) begin
                row_older <= 1'b1;
            end else if (fire) begin
                row_older <= older != 4'd0;
            end
        end
    end

    assign older_waiting = older != 4'd0;

    // head entry
    logic [5:0]  head_period;
    logic [4:0]  head_slot;
    logic [10:0] head_row;

    logic [35:0] head_entry;

    always_comb begin
        head_entry = entries[0];
        for (int i = 1; i < ENTRIES; i++) begin
            if (head == 4'(i)) begin
                head_entry = entries[i];
            end
        end
    end

    // The start time is compared with the head itself, and the row state follows a cycle
    // or two later, long before the head can start.
    assign fire = count != 4'd0 && now == head_entry[35:22];

    always_ff @(posedge clk) begin
        {head_period, head_slot, head_row} <= head_entry[21:0];
    end

    // row state of the head, a second stage for the block rows and edges
    logic [10:0]        rows;
    logic signed [11:0] rows_left;
    logic [7:0]         block_next;

    assign rows = {block_rows, 3'b000};
    assign rows_left = $signed({1'b0, rows}) - 12'sd1 - $signed({1'b0, head_row});
    assign block_next = 8'((head_row + 11'd4) >> 3);

    logic [4:0]        slot_next;
    logic [5:0]        period_next;
    logic signed [4:0] low_next;
    logic signed [4:0] high_next;
    logic [7:0]        block_low;
    logic [7:0]        block_high;
    logic              first_next;
    logic              last_next;
    logic              release_next;

    always_ff @(posedge clk) begin
        slot_next    <= head_slot;
        period_next  <= head_period;
        low_next     <= head_row >= 11'd9 ? -5'sd9 : -$signed(5'(head_row));
        high_next    <= rows_left >= 12'sd9 ? 5'sd9 : (rows_left <= 12'sd0 ? 5'sd0 : 5'(rows_left));
        block_low    <= head_row < 11'd4 ? 8'd0 : block_next - 8'd1;
        block_high   <= block_next < block_rows ? block_next : block_rows - 8'd1;
        first_next   <= head_row == 11'd0;
        last_next    <= rows_left <= 12'sd0;
        release_next <= head_row >= 11'd12 && head_row[2:0] == 3'd4;
    end

    // Frame n row r arrived in the period eight after frame n+1 row r, in bank (q + 2) mod 4.
    logic signed [1:0] past_below;
    logic signed [1:0] past_above;
    logic [5:0]        past_banks_next;
    logic [5:0]        past_newest_next;

    assign past_below = first_next ? 2'sd0 : -2'sd1;
    assign past_above = last_next ? 2'sd0 : 2'sd1;
    assign past_banks_next[1:0] = slot_next[1:0] + 2'd2 + 2'(past_below);
    assign past_banks_next[3:2] = slot_next[1:0] + 2'd2;
    assign past_banks_next[5:4] = slot_next[1:0] + 2'd2 + 2'(past_above);
    assign past_newest_next = period_next + 6'd8 + 6'(past_above);

    // field slots, block row b in slot b mod 3
    logic [1:0] slot_low;
    logic [1:0] release_slot_next;

    assign slot_low = modulo3(block_low);
    assign release_slot_next = slot_low == 2'd0 ? 2'd2 : slot_low - 2'd1;

    // row state, taken when the row starts
    logic row_clock;

    mvu_clock_gate u_row_gate (
        .clk     (clk),
        .enable  (fire),
        .scan_en (scan_en),
        .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
        row_slot     <= slot_next;
        row_period   <= period_next;
        row_low      <= low_next;
        row_high     <= high_next;
        field_low    <= field_base(slot_low);
        field_high   <= field_base(modulo3(block_high));
        past_banks   <= past_banks_next;
        past_newest  <= past_newest_next;
        row_first    <= first_next;
        row_last     <= last_next;
        row_release  <= release_next;
        release_slot <= release_slot_next;
        row_needed   <= block_high;
        row_frame    <= frame_count;
    end

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && remaining - drop == 4'(ENTRIES)));
    // verilator lint_on SYNCASYNCNET

endmodule
