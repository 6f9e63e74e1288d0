// Core side of a configuration commit.
// On the synchronized request we copy the ring's whole set into a staging
// register in one cycle and keep it only while the request stays high, so a
// ring reset during the copy leaves the old set in force. The set is written
// to the stripes at line period 4 of the next luma frame, or at once when no
// frame has started since reset, and then acknowledged.

module mvu_top_commit (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          commit_request,
    input  wire  [232:0] config_set,
    output logic         commit_ack,
    output logic         need_commit,

    input  wire          frame_start,
    input  wire          line_period4,
    input  wire          frame_seen,

    output logic         cfg_wr,
    output logic [4:0]   cfg_addr,
    output logic [15:0]  cfg_data,
    output logic [7:0]   frame_blocks,
    output logic         flag_clear
);

    localparam logic [4:0] LAST_WRITE = 5'd17;
    localparam logic [7:0] RESET_BLOCKS = 8'd135;

    typedef enum logic [2:0] {
        IDLE,
        CONFIRM,
        WAIT_FRAME,
        APPLY,
        ACKNOWLEDGE
    } state_t;

    // request from the ring
    logic request_sync;

    mvu_sync #(.WIDTH(1)) u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_request),
        .q     (request_sync)
    );

    // staging copy
    state_t state;
    logic   copy;
    logic   staging_clk;
    logic [232:0] staging;

    assign copy = (state == IDLE) & request_sync;

    mvu_clock_gate u_gate_staging (
        .clk     (clk),
        .enable  (copy),
        .scan_en (scan_en),
        .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        staging <= config_set;
    end

    logic [7:0] staged_blocks;
    logic       staged_clear;

    assign staged_blocks = staging[231:224];
    assign staged_clear  = staging[232];

    // commit sequence
    logic [4:0] step;
    logic       armed;
    logic       request_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            step         <= '0;
            armed        <= 1'b0;
            request_lost <= 1'b0;
            commit_ack   <= 1'b0;
            need_commit  <= 1'b1;
        end else begin
            if (frame_start) begin
                armed <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (request_sync) begin
                        state <= CONFIRM;
                        step  <= '0;
                        armed <= frame_start;
                    end
                end

                CONFIRM: begin
                    step <= step + 5'd1;
                    if (!request_sync) begin
                        state <= IDLE;
                    end else if (step == 5'd3) begin
                        state        <= frame_seen ? WAIT_FRAME : APPLY;
                        step         <= '0;
                        request_lost <= 1'b0;
                    end
                end

                WAIT_FRAME: begin
                    if (!request_sync) begin
                        state <= IDLE;
                    end else if (armed && line_period4) begin
                        state <= APPLY;
                    end
                end

                APPLY: begin
                    step <= step + 5'd1;
                    if (!request_sync) begin
                        request_lost <= 1'b1;
                    end
                    if (step == LAST_WRITE) begin
                        // A request dropped during the writes gets no acknowledge, which the ring's next request would take.
                        if (request_lost || !request_sync) begin
                            state <= IDLE;
                        end else begin
                            state       <= ACKNOWLEDGE;
                            commit_ack  <= 1'b1;
                            need_commit <= 1'b0;
                        end
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_sync) begin
                        state      <= IDLE;
                        commit_ack <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // stripe configuration writes
    logic [15:0] write_data;

    always_comb begin
        if (step < 5'd16) begin
            write_data = {2'b00, staging[14*step[3:0] +: 14]};
        end else if (step == 5'd16) begin
            write_data = {5'b00000, staged_blocks, 3'b000};
        end else begin
            write_data = {12'h000, {4{staged_clear}}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_wr       <= 1'b0;
            cfg_addr     <= '0;
            cfg_data     <= '0;
            flag_clear   <= 1'b0;
            frame_blocks <= RESET_BLOCKS;
        end else begin
            cfg_wr     <= (state == APPLY);
            cfg_addr   <= step;
            cfg_data   <= write_data;
            flag_clear <= (state == APPLY) & (step == LAST_WRITE) & staged_clear;
            if (state == APPLY && step == LAST_WRITE) begin
                frame_blocks <= staged_blocks;
            end
        end
    end

endmodule
