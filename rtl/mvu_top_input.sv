// Input registers and broadcast stage of the luma and block-vector streams.
// After a core reset we drop luma beats until the next tuser, then count the
// frame's beats to mark its start and line period 4. A vector frame is paired
// with a waiting luma frame, and one that finds none is accepted at the port
// and dropped here with a sticky flag. A luma tuser ends the vector frame
// being accepted, whose later beats are dropped, since its luma frame is over.

module mvu_top_input (
    input  wire         clk,
    input  wire         rst_n,

    input  wire  [31:0] s_luma_tdata,
    input  wire         s_luma_tvalid,
    output logic        s_luma_tready,
    input  wire         s_luma_tuser,
    input  wire         s_luma_tlast,

    input  wire  [31:0] s_bvec_tdata,
    input  wire         s_bvec_tvalid,
    output logic        s_bvec_tready,
    input  wire         s_bvec_tuser,
    input  wire         s_bvec_tlast,

    output logic [31:0] luma_data,
    output logic        luma_valid,
    output logic        luma_sof,
    output logic        luma_eol,

    output logic [31:0] bvec_data,
    output logic        bvec_valid,
    output logic        bvec_sof,
    output logic        bvec_eol,
    input  wire  [3:0]  bvec_ready,

    output logic        frame_start,
    output logic        line_period4,
    output logic        frame_seen,

    input  wire         flag_clear,
    output logic        discard_flag
);

    localparam logic [11:0] PERIOD4_BEAT = 12'd3840;

    // input registers
    logic [31:0] luma_in_data;
    logic        luma_in_valid;
    logic        luma_in_user;
    logic        luma_in_last;
    logic [31:0] bvec_in_data;
    logic        bvec_in_valid;
    logic        bvec_in_user;
    logic        bvec_in_last;

    always_ff @(posedge clk) begin
        luma_in_data <= s_luma_tdata;
        bvec_in_data <= s_bvec_tdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_in_valid <= 1'b0;
            luma_in_user  <= 1'b0;
            luma_in_last  <= 1'b0;
            bvec_in_valid <= 1'b0;
            bvec_in_user  <= 1'b0;
            bvec_in_last  <= 1'b0;
        end else begin
            luma_in_valid <= s_luma_tvalid & s_luma_tready;
            luma_in_user  <= s_luma_tuser;
            luma_in_last  <= s_luma_tlast;
            bvec_in_valid <= s_bvec_tvalid & s_bvec_tready;
            bvec_in_user  <= s_bvec_tuser;
            bvec_in_last  <= s_bvec_tlast;
        end
    end

    // luma ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_luma_tready <= 1'b0;
        end else begin
            s_luma_tready <= 1'b1;
        end
    end

    // luma frame position
    logic [11:0] frame_beats;
    logic        luma_start;
    logic        luma_forward;
    logic        period4_beat;

    assign luma_start   = luma_in_valid & luma_in_user;
    assign luma_forward = luma_in_valid & (luma_in_user | frame_seen);
    assign period4_beat = luma_forward & ~luma_in_user & (frame_beats == PERIOD4_BEAT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen  <= 1'b0;
            frame_beats <= '0;
        end else begin
            if (luma_start) begin
                frame_seen <= 1'b1;
            end
            if (luma_start) begin
                frame_beats <= 12'd1;
            end else if (luma_forward && frame_beats != PERIOD4_BEAT + 12'd1) begin
                frame_beats <= frame_beats + 12'd1;
            end
        end
    end

    // vector frame pairing
    logic luma_waiting;
    logic bvec_accepting;
    logic vector_start;
    logic waiting_now;
    logic accepting_next;
    logic bvec_forward;
    logic vector_discard;

    assign vector_start   = bvec_in_valid & bvec_in_user;
    assign waiting_now    = luma_waiting | luma_start;
    assign accepting_next = vector_start ? waiting_now : bvec_accepting & ~luma_start;
    assign bvec_forward   = bvec_in_valid & accepting_next;
    assign vector_discard = vector_start & ~waiting_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_waiting   <= 1'b0;
            bvec_accepting <= 1'b0;
        end else begin
            luma_waiting   <= waiting_now & ~vector_start;
            bvec_accepting <= accepting_next;
        end
    end

    // vector ready
    // While no vector frame is accepted the port stays ready, so a frame
    // being discarded drains at full rate. A frame start seen at the port
    // hands the next cycle back to the stripes, so only that first beat can
    // pass without their ready.
    logic start_at_port;

    assign start_at_port = s_bvec_tvalid & s_bvec_tready & s_bvec_tuser;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_bvec_tready <= 1'b0;
        end else begin
            s_bvec_tready <= (&bvec_ready) | (~accepting_next & ~start_at_port);
        end
    end

    // broadcast registers
    always_ff @(posedge clk) begin
        luma_data <= luma_in_data;
        bvec_data <= bvec_in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_valid   <= 1'b0;
            luma_sof     <= 1'b0;
            luma_eol     <= 1'b0;
            bvec_valid   <= 1'b0;
            bvec_sof     <= 1'b0;
            bvec_eol     <= 1'b0;
            frame_start  <= 1'b0;
            line_period4 <= 1'b0;
        end else begin
            luma_valid   <= luma_forward;
            luma_sof     <= luma_start;
            luma_eol     <= luma_forward & luma_in_last;
            bvec_valid   <= bvec_forward;
            bvec_sof     <= bvec_forward & bvec_in_user;
            bvec_eol     <= bvec_forward & bvec_in_last;
            frame_start  <= luma_start;
            line_period4 <= period4_beat;
        end
    end

    // discarded vector frame flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_flag <= 1'b0;
        end else begin
            discard_flag <= vector_discard | (discard_flag & ~flag_clear);
        end
    end

endmodule
