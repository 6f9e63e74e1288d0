// Per-frame histograms of winning candidate and cost over the four stripes.
// One stage turns the gathered results into an increment per bin, the next
// adds it into 22-bit counters. At the last beat of a frame's last row the
// sums go to a snapshot that stays until firmware acknowledges it, or are
// dropped with a sticky flag while the previous snapshot is still held. The
// counters also clear as a frame's first beat arrives, which drops the counts
// of a frame cut short before its last row.

module mvu_top_histogram (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire  [127:0] gather_data,
    input  wire  [3:0]   gather_valid,
    input  wire          gather_sof,
    input  wire          gather_eol,
    input  wire  [7:0]   frame_blocks,

    input  wire          snap_ack_request,
    output logic         snap_ack_done,
    output logic         snap_valid,
    output logic [439:0] snapshot,

    input  wire          flag_clear,
    output logic         overrun_flag
);

    localparam int BINS = 20;
    localparam int COUNT_BITS = 22;

    // cost bin by leading one, 16,383 alone in the last bin
    function automatic logic [3:0] cost_bin(input logic [13:0] cost);
        logic [3:0] bin;
        bin = 4'd0;
        for (int b = 0; b < 14; b++) begin
            if (cost[b]) begin
                bin = 4'(b + 1);
            end
        end
        if (&cost) begin
            bin = 4'd15;
        end
        return bin;
    endfunction

    // output frame rows
    logic        in_frame;
    logic [10:0] row;
    logic        last_row;
    logic        frame_end;

    assign last_row  = (row == {frame_blocks - 8'd1, 3'b111});
    assign frame_end = gather_eol & in_frame & last_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            row      <= '0;
        end else if (gather_sof) begin
            in_frame <= 1'b1;
            row      <= '0;
        end else if (gather_eol && in_frame) begin
            if (last_row) begin
                in_frame <= 1'b0;
            end else begin
                row <= row + 11'd1;
            end
        end
    end

    // increments per bin
    logic [BINS-1:0] hit [4];
    logic [2:0]      increment [BINS];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            hit[k] = '0;
            if (gather_valid[k]) begin
                hit[k][5'(gather_data[32*k+30 +: 2])] = 1'b1;
                hit[k][4 + cost_bin(gather_data[32*k+16 +: 14])] = 1'b1;
            end
        end
        for (int i = 0; i < BINS; i++) begin
            increment[i] = 3'(hit[0][i]) + 3'(hit[1][i]) + 3'(hit[2][i]) + 3'(hit[3][i]);
        end
    end

    logic [2:0] step [BINS];
    logic       step_any;
    logic       step_frame_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BINS; i++) begin
                step[i] <= '0;
            end
            step_any       <= 1'b0;
            step_frame_end <= 1'b0;
        end else begin
            for (int i = 0; i < BINS; i++) begin
                step[i] <= increment[i];
            end
            step_any       <= |gather_valid;
            step_frame_end <= frame_end;
        end
    end

    // counters
    logic [COUNT_BITS-1:0] count [BINS];
    logic [COUNT_BITS-1:0] sum [BINS];
    logic                  count_clk;

    always_comb begin
        for (int i = 0; i < BINS; i++) begin
            sum[i] = count[i] + COUNT_BITS'(step[i]);
        end
    end

    // Results come every other cycle, so no step is pending as the first beat arrives.
    logic count_clear;

    assign count_clear = step_frame_end | gather_sof;

    mvu_clock_gate u_gate_count (
        .clk     (clk),
        .enable  (step_any | count_clear),
        .scan_en (scan_en),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BINS; i++) begin
                count[i] <= '0;
            end
        end else begin
            for (int i = 0; i < BINS; i++) begin
                count[i] <= count_clear ? '0 : sum[i];
            end
        end
    end

    // snapshot acknowledge
    // The snapshot is released on the rising edge of the synchronized request.
    logic ack_request_sync;
    logic snap_release;

    mvu_sync #(.WIDTH(1)) u_sync_snap_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_ack_request),
        .q     (ack_request_sync)
    );

    assign snap_release = ack_request_sync & ~snap_ack_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_ack_done <= 1'b0;
        end else begin
            snap_ack_done <= ack_request_sync;
        end
    end

    // snapshot
    // A frame end in the cycle of a release still sees the old snapshot as held.
    logic take_snapshot;
    logic snap_clk;

    assign take_snapshot = step_frame_end & ~snap_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_valid   <= 1'b0;
            overrun_flag <= 1'b0;
        end else begin
            snap_valid   <= take_snapshot | (snap_valid & ~snap_release);
            overrun_flag <= (step_frame_end & snap_valid) | (overrun_flag & ~flag_clear);
        end
    end

    mvu_clock_gate u_gate_snapshot (
        .clk     (clk),
        .enable  (take_snapshot),
        .scan_en (scan_en),
        .gclk    (snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= '0;
        end else begin
            for (int i = 0; i < BINS; i++) begin
                snapshot[COUNT_BITS*i +: COUNT_BITS] <= sum[i];
            end
        end
    end

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_step_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(gather_sof && step_any));
    // verilator lint_on SYNCASYNCNET

endmodule
