// One 480-pixel stripe: line store, candidate field, read schedule, evaluators and
// compare-select. Every input except the clock, the reset and the test ports is taken
// into a register at the pin, and every output leaves from a register. The first result
// of output row y leaves 9,595 cycles after the first beat of frame n+1 row y reached the
// input register, whatever the input does in between.
module mvu_stripe #(
    parameter int EVALUATORS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  stripe_id,

    input  logic [31:0] luma_data,
    input  logic        luma_valid,
    input  logic        luma_sof,
    input  logic        luma_eol,

    input  logic [31:0] bvec_data,
    input  logic        bvec_valid,
    input  logic        bvec_sof,
    input  logic        bvec_eol,
    output logic        bvec_ready,

    input  logic        cfg_wr,
    input  logic [4:0]  cfg_addr,
    input  logic [15:0] cfg_data,

    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_sof,
    output logic        res_eol,
    output logic [3:0]  stat_flags,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // The schedule is built for two evaluators, one for each block-column parity, and any
    // other count stops elaboration on a module that does not exist.
    if (EVALUATORS != 2) begin : g_unsupported
        mvu_stripe_evaluators_other_than_two u_stop ();
    end

    // Scan chains are stitched in layout, and the partition itself does not use test_mode.
    assign scan_out = 4'd0;

    // Upper bits of a vector beat and of configuration data carry nothing.
    logic unused;
    assign unused = &{1'b0, test_mode, scan_in, bvec_data[31:24], cfg_data[15:14]};

    // pin registers
    logic [1:0]  stripe;
    logic        luma_valid_q;
    logic        luma_sof_q;
    logic        luma_eol_q;
    logic [31:0] luma_data_q;
    logic        bvec_valid_q;
    logic        bvec_sof_q;
    logic        bvec_eol_q;
    logic [23:0] bvec_data_q;
    logic        cfg_wr_q;
    logic [4:0]  cfg_addr_q;
    logic [13:0] cfg_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stripe       <= 2'd0;
            luma_valid_q <= 1'b0;
            luma_sof_q   <= 1'b0;
            luma_eol_q   <= 1'b0;
            bvec_valid_q <= 1'b0;
            bvec_sof_q   <= 1'b0;
            bvec_eol_q   <= 1'b0;
            cfg_wr_q     <= 1'b0;
        end else begin
            stripe       <= stripe_id;
            luma_valid_q <= luma_valid;
            luma_sof_q   <= luma_sof;
            luma_eol_q   <= luma_eol;
            bvec_valid_q <= bvec_valid;
            bvec_sof_q   <= bvec_sof;
            bvec_eol_q   <= bvec_eol;
            cfg_wr_q     <= cfg_wr;
        end
    end

    always_ff @(posedge clk) begin
        luma_data_q <= luma_data;
        bvec_data_q <= bvec_data[23:0];
        cfg_addr_q  <= cfg_addr;
        cfg_data_q  <= cfg_data[13:0];
    end

    // configuration
    logic [223:0] penalty;
    logic [7:0]   block_rows;
    logic [3:0]   flag_clear;

    mvu_stripe_config u_config (
        .clk        (clk),
        .rst_n      (rst_n),
        .cfg_wr     (cfg_wr_q),
        .cfg_addr   (cfg_addr_q),
        .cfg_data   (cfg_data_q),
        .penalty    (penalty),
        .block_rows (block_rows),
        .flag_clear (flag_clear)
    );

    // luma input and write queues
    logic         row_push;
    logic [5:0]   push_period;
    logic [4:0]   push_slot;
    logic [10:0]  push_row;
    logic [1:0]   queue_valid;
    logic [151:0] queue_entry;
    logic [11:0]  queue_period;
    logic [1:0]   queue_pop;
    logic         luma_length_error;
    logic         frame_start;
    logic         frame_cut;
    logic [3:0]   cut_rows;
    logic [1:0]   frame_count;

    mvu_stripe_luma_in u_luma (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .stripe_id    (stripe),
        .block_rows   (block_rows),
        .beat_valid   (luma_valid_q),
        .beat_sof     (luma_sof_q),
        .beat_eol     (luma_eol_q),
        .beat_data    (luma_data_q),
        .row_push     (row_push),
        .row_period   (push_period),
        .row_slot     (push_slot),
        .row_index    (push_row),
        .queue_valid  (queue_valid),
        .queue_entry  (queue_entry),
        .queue_period (queue_period),
        .queue_pop    (queue_pop),
        .frame_start  (frame_start),
        .frame_cut    (frame_cut),
        .cut_rows     (cut_rows),
        .frame_count  (frame_count),
        .length_error (luma_length_error)
    );

    // line schedule
    logic              fire;
    logic [4:0]        row_slot;
    logic [5:0]        row_period;
    logic signed [4:0] row_low;
    logic signed [4:0] row_high;
    logic [7:0]        field_low;
    logic [7:0]        field_high;
    logic [5:0]        past_banks;
    logic [5:0]        past_newest;
    logic              row_first;
    logic              row_last;
    logic              row_release;
    logic [1:0]        release_slot;
    logic [7:0]        row_needed;
    logic [1:0]        row_frame;
    logic              older_waiting;
    logic              row_older;

    mvu_stripe_line_schedule u_schedule (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .block_rows   (block_rows),
        .push         (row_push),
        .push_period  (push_period),
        .push_slot    (push_slot),
        .push_row     (push_row),
        .frame_start  (frame_start),
        .frame_cut    (frame_cut),
        .cut_rows     (cut_rows),
        .frame_count  (frame_count),
        .fire         (fire),
        .row_slot     (row_slot),
        .row_period   (row_period),
        .row_low      (row_low),
        .row_high     (row_high),
        .field_low    (field_low),
        .field_high   (field_high),
        .past_banks   (past_banks),
        .past_newest  (past_newest),
        .row_first    (row_first),
        .row_last     (row_last),
        .row_release  (row_release),
        .release_slot (release_slot),
        .row_needed   (row_needed),
        .row_frame    (row_frame),
        .older_waiting(older_waiting),
        .row_older    (row_older)
    );

    // read schedule
    logic              row_start;
    logic              frame_end;
    logic              row_busy;
    logic              field_read;
    logic [7:0]        field_read_addr;
    logic [3:0]        vector_load;
    logic [3:0]        calc;
    logic [6:0]        calc_half;
    logic [17:0]       calc_below;
    logic [17:0]       calc_above;
    logic [20:0]       calc_base;
    logic [20:0]       calc_base_up;
    logic [20:0]       calc_base_down;
    logic [4:0]        calc_slot_low;
    logic [4:0]        calc_slot_high;
    logic [5:0]        calc_newest_low;
    logic [5:0]        calc_newest_high;
    logic [5:0]        calc_newest_base;
    logic [3:0]        capture;
    logic [3:0]        copy;
    logic              read_valid;
    logic              read_past;
    logic [1:0]        read_stream;
    logic              read_second;
    logic              read_pair;
    logic [6:0]        read_past_word;
    logic [1:0]        read_past_target;
    logic [5:0]        read_past_banks;
    logic [3:0]        read_past_mask;
    logic [5:0]        read_past_newest;
    logic              transfer;
    logic              past_transfer;
    logic              past_from_prefetch;
    logic              align_second;
    logic [1:0]        align_pixel;
    logic              align_odd;
    logic              align_first_half;
    logic              align_last_half;
    logic              align_left_parity;
    logic              select_valid;
    logic              select_second;
    logic              select_sof;
    logic              select_eol;

    mvu_stripe_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .stripe_id          (stripe),
        .fire               (fire),
        .row_slot           (row_slot),
        .row_period         (row_period),
        .row_low            (row_low),
        .row_high           (row_high),
        .field_low          (field_low),
        .field_high         (field_high),
        .past_banks         (past_banks),
        .past_newest        (past_newest),
        .row_first          (row_first),
        .row_last           (row_last),
        .row_start          (row_start),
        .frame_end          (frame_end),
        .row_busy           (row_busy),
        .field_read         (field_read),
        .field_read_addr    (field_read_addr),
        .vector_load        (vector_load),
        .calc               (calc),
        .calc_half          (calc_half),
        .calc_below         (calc_below),
        .calc_above         (calc_above),
        .calc_base          (calc_base),
        .calc_base_up       (calc_base_up),
        .calc_base_down     (calc_base_down),
        .calc_slot_low      (calc_slot_low),
        .calc_slot_high     (calc_slot_high),
        .calc_newest_low    (calc_newest_low),
        .calc_newest_high   (calc_newest_high),
        .calc_newest_base   (calc_newest_base),
        .capture            (capture),
        .copy               (copy),
        .read_valid         (read_valid),
        .read_past          (read_past),
        .read_stream        (read_stream),
        .read_second        (read_second),
        .read_pair          (read_pair),
        .read_past_word     (read_past_word),
        .read_past_target   (read_past_target),
        .read_past_banks    (read_past_banks),
        .read_past_mask     (read_past_mask),
        .read_past_newest   (read_past_newest),
        .transfer           (transfer),
        .past_transfer      (past_transfer),
        .past_from_prefetch (past_from_prefetch),
        .align_second       (align_second),
        .align_pixel        (align_pixel),
        .align_odd          (align_odd),
        .align_first_half   (align_first_half),
        .align_last_half    (align_last_half),
        .align_left_parity  (align_left_parity),
        .select_valid       (select_valid),
        .select_second      (select_second),
        .select_sof         (select_sof),
        .select_eol         (select_eol)
    );

    // block vectors and candidate field
    logic [31:0] field_data;
    logic        vector_underrun;
    logic        vector_length_error;

    mvu_stripe_vector_in u_vector (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .stripe_id       (stripe),
        .block_rows      (block_rows),
        .beat_valid      (bvec_valid_q),
        .beat_sof        (bvec_sof_q),
        .beat_eol        (bvec_eol_q),
        .beat_data       (bvec_data_q),
        .ready           (bvec_ready),
        .field_read      (field_read),
        .field_read_addr (field_read_addr),
        .field_data      (field_data),
        .row_start       (row_start),
        .row_first       (row_first),
        .row_needed      (row_needed),
        .row_release     (row_release),
        .release_slot    (release_slot),
        .frame_end       (frame_end),
        .luma_frame      (frame_count),
        .luma_start      (frame_start),
        .row_frame       (row_frame),
        .older_live      (older_waiting || (row_older && row_busy)),
        .vector_underrun (vector_underrun),
        .length_error    (vector_length_error)
    );

    // line store
    logic [59:0]  stream_slots;
    logic [15:0]  stream_banks;
    logic [27:0]  stream_words;
    logic [23:0]  stream_newest;
    logic [191:0] line_data;
    logic [3:0]   land;
    logic [3:0]   land_shift;
    logic [2:0]   land_past;
    logic         luma_underrun;

    mvu_stripe_store u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .read_valid       (read_valid),
        .read_past        (read_past),
        .read_stream      (read_stream),
        .read_second      (read_second),
        .read_pair        (read_pair),
        .read_past_word   (read_past_word),
        .read_past_target (read_past_target),
        .read_past_banks  (read_past_banks),
        .read_past_mask   (read_past_mask),
        .read_past_newest (read_past_newest),
        .stream_slots     (stream_slots),
        .stream_banks     (stream_banks),
        .stream_words     (stream_words),
        .stream_newest    (stream_newest),
        .queue_valid      (queue_valid),
        .queue_entry      (queue_entry),
        .queue_period     (queue_period),
        .queue_pop        (queue_pop),
        .line_data        (line_data),
        .land             (land),
        .land_shift       (land_shift),
        .land_past        (land_past),
        .underrun         (luma_underrun)
    );

    // candidate streams, numbered 2r + c for block row n + r and column parity c
    logic [383:0] current_words [4];
    logic [23:0]  current_positions [4];
    logic [24:0]  current_vector [4];

    for (genvar s = 0; s < 4; s++) begin : g_stream
        mvu_stripe_stream u_stream (
            .clk               (clk),
            .scan_en           (scan_en),
            .stripe_id         (stripe),
            .vector_load       (vector_load[s]),
            .vector_data       (field_data),
            .calc              (calc[s]),
            .calc_half         (calc_half),
            .calc_below        (calc_below),
            .calc_above        (calc_above),
            .calc_base         (calc_base),
            .calc_base_up      (calc_base_up),
            .calc_base_down    (calc_base_down),
            .calc_slot_low     (calc_slot_low),
            .calc_slot_high    (calc_slot_high),
            .calc_newest_low   (calc_newest_low),
            .calc_newest_high  (calc_newest_high),
            .calc_newest_base  (calc_newest_base),
            .capture           (capture[s]),
            .fetch_slots       (stream_slots[15*s +: 15]),
            .fetch_banks       (stream_banks[4*s +: 4]),
            .fetch_word        (stream_words[7*s +: 7]),
            .fetch_newest      (stream_newest[6*s +: 6]),
            .land              (land[s]),
            .land_shift        (land_shift[s]),
            .copy              (copy[s]),
            .line_data         (line_data),
            .transfer          (transfer),
            .current_words     (current_words[s]),
            .current_positions (current_positions[s]),
            .current_vector    (current_vector[s])
        );
    end

    // frame n window
    logic [71:0] past_window;

    mvu_stripe_frame_window u_frame_window (
        .clk              (clk),
        .scan_en          (scan_en),
        .stripe_id        (stripe),
        .land             (land_past),
        .line_data        (line_data),
        .transfer         (past_transfer),
        .from_prefetch    (past_from_prefetch),
        .align_pixel      (align_pixel),
        .align_odd        (align_odd),
        .align_first_half (align_first_half),
        .align_last_half  (align_last_half),
        .window           (past_window)
    );

    // evaluators, one for each column parity
    logic [13:0] cost [2];
    logic [15:0] vector [2];
    logic [1:0]  index [2];

    for (genvar e = 0; e < 2; e++) begin : g_evaluator
        mvu_stripe_evaluator #(
            .PARITY (1'(e))
        ) u_evaluator (
            .clk               (clk),
            .stream_words      ({current_words[2+e], current_words[e]}),
            .stream_positions  ({current_positions[2+e], current_positions[e]}),
            .stream_vectors    ({current_vector[2+e], current_vector[e]}),
            .align_second      (align_second),
            .align_pixel       (align_pixel),
            .align_left_parity (align_left_parity),
            .past_window       (past_window),
            .penalty           (penalty),
            .cost              (cost[e]),
            .vector            (vector[e]),
            .index             (index[e])
        );
    end

    // compare-select and result register
    mvu_stripe_select u_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cost_a       (cost[0]),
        .vector_a     (vector[0]),
        .index_a      (index[0]),
        .cost_b       (cost[1]),
        .vector_b     (vector[1]),
        .index_b      (index[1]),
        .token_valid  (select_valid),
        .token_second (select_second),
        .token_sof    (select_sof),
        .token_eol    (select_eol),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_sof      (res_sof),
        .res_eol      (res_eol)
    );

    // sticky flags, a set wins over a clear in the same cycle
    logic [3:0] flag_set;
    assign flag_set = {vector_length_error, luma_length_error, vector_underrun, luma_underrun};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_flags <= 4'd0;
        end else begin
            stat_flags <= flag_set | (stat_flags & ~flag_clear);
        end
    end

endmodule
