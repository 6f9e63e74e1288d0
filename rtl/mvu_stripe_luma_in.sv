// Line periods of the luma stream, packing of the stripe's words and the two write queues.
// A tuser that comes before the frame's R + 8 line periods are complete cuts the frame
// short: the schedule drops the rows of that frame that have not started, and the frame
// count tells the field which vector frame belongs to the newest luma frame.

module mvu_stripe_luma_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   stripe_id,
    input  logic [7:0]   block_rows,

    input  logic         beat_valid,
    input  logic         beat_sof,
    input  logic         beat_eol,
    input  logic [31:0]  beat_data,

    output logic         row_push,
    output logic [5:0]   row_period,
    output logic [4:0]   row_slot,
    output logic [10:0]  row_index,

    output logic [1:0]   queue_valid,
    output logic [151:0] queue_entry,
    output logic [11:0]  queue_period,
    input  logic [1:0]   queue_pop,

    output logic         frame_start,
    output logic         frame_cut,
    output logic [3:0]   cut_rows,
    output logic [1:0]   frame_count,

    output logic         length_error
);

    localparam logic [9:0] LAST_BEAT = 10'd959;

    logic        in_frame;
    logic [9:0]  beat;
    logic [10:0] period;
    logic [5:0]  period_index;
    logic [4:0]  slot;

    // position of this beat
    logic        active;
    logic [9:0]  current_beat;
    logic [10:0] current_period;
    logic        last_beat;
    logic        period_start;
    logic [5:0]  current_index;
    logic [4:0]  current_slot;
    logic        slot_kept;
    logic [10:0] rows;

    assign active = beat_valid && (beat_sof || in_frame);
    assign current_beat = beat_sof ? 10'd0 : beat;
    assign current_period = beat_sof ? 11'd0 : period;
    assign last_beat = !beat_sof && beat == LAST_BEAT;
    assign period_start = active && current_beat == 10'd0;
    assign current_index = period_start ? period_index + 6'd1 : period_index;
    assign current_slot = !period_start || slot_kept ? slot : (slot == 5'd19 ? 5'd0 : slot + 5'd1);
    assign rows = {block_rows, 3'b000};

    // A tuser after 1 to 926 beats of a line period starts the new frame in that period's
    // slot. The next slot holds the oldest line of the row still in progress, while the
    // cut period's own line is read by no row that is sent.
    assign slot_kept = beat_sof && in_frame && beat != 10'd0 && beat < 10'd927;

    // Frame n+1 lanes carry row t while t < R, frame n lanes carry row t - 8 from t = 8.
    logic next_lane_valid;
    logic past_lane_valid;
    assign next_lane_valid = beat_sof || period < rows;
    assign past_lane_valid = !beat_sof && period >= 11'd8;

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame     <= 1'b0;
            beat         <= 10'd0;
            period       <= 11'd0;
            period_index <= 6'd0;
            slot         <= 5'd0;
        end else if (active) begin
            period_index <= current_index;
            slot         <= current_slot;
            if (last_beat) begin
                beat     <= 10'd0;
                period   <= current_period + 11'd1;
                in_frame <= current_period + 11'd1 < rows + 11'd8;
            end else begin
                beat     <= current_beat + 10'd1;
                period   <= current_period;
                in_frame <= 1'b1;
            end
        end
    end

    // Frames are counted in two bits. A frame cut short has pushed the rows of the periods
    // that had begun, which is all the schedule can hold once it passes 14.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 2'd0;
        end else if (frame_start) begin
            frame_count <= frame_count + 2'd1;
        end
    end

    assign frame_start = beat_valid && beat_sof;
    assign frame_cut = frame_start && in_frame;
    assign cut_rows = period >= 11'd15 ? 4'd15 : 4'(period) + 4'(beat != 10'd0);

    // A period whose tlast is misplaced, a frame cut short by a new frame and a beat after
    // the frame's last period are length errors.
    assign length_error = (active && beat_eol != last_beat)
                       || frame_cut
                       || (beat_valid && !beat_sof && !in_frame);

    // Stored columns of this stripe are beats 240k-50 to 240k+289. The beat's place among
    // them counts along in a register, so that it is ready when the beat arrives.
    logic signed [10:0] start_relative;
    logic signed [10:0] relative_count;
    logic signed [10:0] relative;
    logic               kept;
    logic [1:0]         lane;
    logic [6:0]         word;

    always_comb begin
        case (stripe_id)
            2'd1: start_relative = -11'sd190;
            2'd2: start_relative = -11'sd430;
            2'd3: start_relative = -11'sd670;
            default: start_relative = 11'sd50;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            relative_count <= 11'sd0;
        end else if (active) begin
            relative_count <= last_beat ? start_relative : relative + 11'sd1;
        end
    end

    assign relative = beat_sof ? start_relative : relative_count;
    assign kept = active && relative >= 11'sd0 && relative < 11'sd340;
    assign lane = relative[1:0];
    assign word = relative[8:2];

    // packing, three beats held for each frame
    logic [47:0] next_held;
    logic [47:0] past_held;
    logic        held_clock;

    mvu_clock_gate u_held_gate (
        .clk     (clk),
        .enable  (kept),
        .scan_en (scan_en),
        .gclk    (held_clock)
    );

    always_ff @(posedge held_clock) begin
        next_held <= {beat_data[15:0], next_held[47:16]};
        past_held <= {beat_data[31:16], past_held[47:16]};
    end

    // Stripe 3 ends its last word at beat 959 after two beats, and columns past 1919 are never read.
    logic        word_done;
    logic [63:0] next_word;
    logic [63:0] past_word;

    assign word_done = kept && (lane == 2'd3 || last_beat);
    assign next_word = lane == 2'd3 ? {beat_data[15:0], next_held}
                                    : {{3{beat_data[15:0]}}, next_held[47:32]};
    assign past_word = lane == 2'd3 ? {beat_data[31:16], past_held}
                                    : {{3{beat_data[31:16]}}, past_held[47:32]};

    // write queues, frame n+1 first
    logic [1:0] push;
    assign push[0] = word_done && next_lane_valid;
    assign push[1] = word_done && past_lane_valid;

    mvu_stripe_write_queue u_next_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push[0]),
        .push_entry ({current_slot, word, next_word}),
        .pop        (queue_pop[0]),
        .head_valid (queue_valid[0]),
        .head_entry (queue_entry[75:0])
    );

    mvu_stripe_write_queue u_past_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push[1]),
        .push_entry ({current_slot, word, past_word}),
        .pop        (queue_pop[1]),
        .head_valid (queue_valid[1]),
        .head_entry (queue_entry[151:76])
    );

    // A queue holds words of one period at a time, since each stripe's burst ends long
    // before the next one begins.
    for (genvar f = 0; f < 2; f++) begin : g_queue_period
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_period[6*f +: 6] <= 6'd0;
            end else if (push[f]) begin
                queue_period[6*f +: 6] <= current_index;
            end
        end
    end

    // line schedule entry of each period that carries a frame n+1 row
    assign row_push = period_start && next_lane_valid;
    assign row_period = current_index;
    assign row_slot = current_slot;
    assign row_index = current_period;

    // checks, off during reset
    // A frame cut short in mid-burst can leave words of its last period queued under the
    // new frame's period, which only the underrun check reads; the check allows that until
    // the queue has drained. This register has no other load.
    logic [1:0] queue_mixed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_mixed <= 2'd0;
        end else begin
            queue_mixed <= (queue_mixed | {2{frame_cut}}) & queue_valid;
        end
    end

    // verilator lint_off SYNCASYNCNET
    one_period: assert property (@(posedge clk) disable iff (!rst_n)
        !(push[0] && queue_valid[0] && queue_period[5:0] != current_index && !queue_mixed[0])
        && !(push[1] && queue_valid[1] && queue_period[11:6] != current_index && !queue_mixed[1]));
    // verilator lint_on SYNCASYNCNET

endmodule
