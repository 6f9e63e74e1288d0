// Top-level testbench of mvu_top, checked against the reference model at the ports

module mvu_tb;
    import mvu_ref_pkg::*;

    localparam int LINE_BEATS = FRAME_WIDTH / 2;
    localparam int ROW_BEATS = STRIPE_WIDTH;
    localparam int FRAME_N_LAG = 8;
    localparam longint LATENCY = 9600;
    localparam logic [5:0] NODE = 6'h01;

    // register map
    localparam logic [7:0] PENALTY_BASE = 8'h00;
    localparam logic [7:0] FRAME_ROWS = 8'h10;
    localparam logic [7:0] CONTROL = 8'h11;
    localparam logic [7:0] STATUS = 8'h12;
    localparam logic [7:0] TOP_FLAGS = 8'h13;
    localparam logic [7:0] STRIPE_FLAGS = 8'h14;
    localparam logic [7:0] SNAP_ACK = 8'h15;
    localparam logic [7:0] HIST_BASE = 8'h20;

    localparam logic [15:0] COMMIT = 16'h0001;
    localparam logic [15:0] CLEAR_FLAGS = 16'h0002;
    localparam logic [15:0] PENDING = 16'h0001;
    localparam logic [15:0] SNAP_VALID = 16'h0002;
    localparam logic [15:0] NEED_COMMIT = 16'h0004;

    localparam int DONE = 0;
    localparam int REFUSED = 1;
    localparam int NOT_WRITABLE = 2;
    localparam int ANY_STATUS = -1;

    typedef logic [13:0] table_t[PENALTY_ENTRIES];

    // clocks
    real clk_period = 8.474;
    real ring_period = 40.0;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    longint cycle = 0;
    longint ring_cycle = 0;

    // The core clock period is only known at run time, from +period_ns.
    /* verilator lint_off ZERODLY */
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end
    /* verilator lint_on ZERODLY */

    // The ring clock starts at an odd offset so that its edges drift against the core clock.
    initial begin
        #7.3;
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    // design
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;

    // Both resets fall just after time zero, so that they act asynchronously before the
    // first clock edge, whatever state the registers start in.
    initial begin
        #1ps;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end
    logic [31:0] s_luma_tdata = '0;
    logic        s_luma_tvalid = 1'b0;
    logic        s_luma_tuser = 1'b0;
    logic        s_luma_tlast = 1'b0;
    wire         s_luma_tready;
    logic [31:0] s_bvec_tdata = '0;
    logic        s_bvec_tvalid = 1'b0;
    logic        s_bvec_tuser = 1'b0;
    logic        s_bvec_tlast = 1'b0;
    wire         s_bvec_tready;
    wire  [63:0] m_vout_tdata;
    wire         m_vout_tvalid;
    logic        m_vout_tready = 1'b1;
    wire         m_vout_tuser;
    wire         m_vout_tlast;
    logic [15:0] ring_in_data = '0;
    logic        ring_in_valid = 1'b0;
    wire  [15:0] ring_out_data;
    wire         ring_out_valid;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [18:0] scan_in = '0;
    wire  [18:0] scan_out;

    mvu_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .s_luma_tdata   (s_luma_tdata),
        .s_luma_tvalid  (s_luma_tvalid),
        .s_luma_tready  (s_luma_tready),
        .s_luma_tuser   (s_luma_tuser),
        .s_luma_tlast   (s_luma_tlast),
        .s_bvec_tdata   (s_bvec_tdata),
        .s_bvec_tvalid  (s_bvec_tvalid),
        .s_bvec_tready  (s_bvec_tready),
        .s_bvec_tuser   (s_bvec_tuser),
        .s_bvec_tlast   (s_bvec_tlast),
        .m_vout_tdata   (m_vout_tdata),
        .m_vout_tvalid  (m_vout_tvalid),
        .m_vout_tready  (m_vout_tready),
        .m_vout_tuser   (m_vout_tuser),
        .m_vout_tlast   (m_vout_tlast),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // verdict
    int errors = 0;
    string test_name = "workload";

    function automatic void fail(string message);
        errors++;
        if (errors <= 25) $display("ERROR %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    endfunction

    task automatic finish_run();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
    endtask

    // Stimulus comes from a generator of its own, so that a run repeats exactly
    // whatever seed the simulator is given.
    int unsigned random_state = 32'h2545_f491;
    int unsigned gap_random_state = 32'h9e37_79b9;

    function automatic int unsigned shuffle(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned random_word();
        random_state = shuffle(random_state);
        return random_state;
    endfunction

    function automatic int random_between(int low, int high);
        return low + int'(random_word() % $unsigned(high - low + 1));
    endfunction

    function automatic int limit_byte(int value);
        return clamp(value, 0, 255);
    endfunction

    // frame jobs
    // One job is one luma frame with its vector frame and the output frame
    // that the model expects from them.
    class frame_job;
        int id;
        int rows;
        int periods;
        int checked_rows;
        mvu_ref_frame model;
        result_t results[];
        histogram_t histogram;
        int gap_before[int];
        int wrong_tlast_period = -1;
        int vector_beats;
        int vector_gap_percent = 0;
        int vector_wrong_tlast = -1;
        bit lane_skipped[int];
        int cut_beats = -1;
        int extra_beats = 0;
        bit luma_started;
        bit luma_done;
        bit aborted;
        longint tuser_cycle;
        longint last_beat_cycle;
        longint cut_cycle = -1;
        longint luma_beats_done;
        int rows_started;
        int rows_dropped;
        int rows_out;

        function new(int frame_id, int frame_rows);
            id = frame_id;
            rows = frame_rows;
            periods = frame_rows + FRAME_N_LAG;
            checked_rows = frame_rows;
            model = new(frame_rows);
            vector_beats = BLOCK_COLUMNS * model.block_rows();
        endfunction

        // The source ends the frame early at cut_beats, or runs extra_beats past its end.
        function int beats_to_send();
            if (cut_beats >= 0) return cut_beats;
            return periods * LINE_BEATS + extra_beats;
        endfunction

        function bit luma_complete();
            return frame_complete(luma_beats_done, rows);
        endfunction

        function void set_penalty(table_t penalty);
            foreach (penalty[i]) model.penalty[i] = penalty[i];
        endfunction

        function void evaluate();
            model.evaluate(results, checked_rows);
            if (checked_rows == rows) histogram_of(results, histogram);
        endfunction

        // Lanes that carry no row of this frame get a pattern of their own, which the design must ignore.
        function logic [31:0] luma_word(int beat);
            int period = beat / LINE_BEATS;
            int column = 2 * (beat % LINE_BEATS);
            logic [15:0] next_pair;
            logic [15:0] current_pair;
            next_pair = 16'(beat * 40503 + 7);
            current_pair = 16'(beat * 9973 + 3);
            if (period < rows) begin
                next_pair = {model.next[period * FRAME_WIDTH + column + 1], model.next[period * FRAME_WIDTH + column]};
            end
            if (period >= FRAME_N_LAG && period - FRAME_N_LAG < rows) begin
                int row = period - FRAME_N_LAG;
                current_pair = {model.current[row * FRAME_WIDTH + column + 1], model.current[row * FRAME_WIDTH + column]};
            end
            return {current_pair, next_pair};
        endfunction

        function bit luma_last(int beat);
            int period = beat / LINE_BEATS;
            int position = beat % LINE_BEATS;
            if (period == wrong_tlast_period) return position == LINE_BEATS - 2;
            return position == LINE_BEATS - 1;
        endfunction

        function bit vector_last(int beat);
            if (beat == vector_wrong_tlast) return 1'b1;
            return beat % BLOCK_COLUMNS == BLOCK_COLUMNS - 1;
        endfunction

        function logic [63:0] output_word(int row, int beat);
            logic [63:0] word = '0;
            if (row < checked_rows) begin
                for (int lane = 0; lane < STRIPES; lane++) begin
                    result_t result = results[row * FRAME_WIDTH + lane * STRIPE_WIDTH + beat];
                    word[16 * lane +: 16] = {result.dy, result.dx};
                end
            end
            return word;
        endfunction

        function logic [63:0] output_mask(int row);
            logic [63:0] mask = '0;
            if (row < checked_rows) begin
                for (int lane = 0; lane < STRIPES; lane++) begin
                    if (!lane_skipped.exists(row * STRIPES + lane)) mask[16 * lane +: 16] = 16'hffff;
                end
            end
            return mask;
        endfunction

        function bit outputs_done();
            return luma_done && rows_out == rows_started;
        endfunction
    endclass

    class vector_job;
        block_t blocks[];
        int beats;
        frame_job owner;
        frame_job after;
        int gap_percent;
        int hold_beat = -1;
        int hold_rows;
        bit hold_to_luma_end;
        longint resumed_cycle;
        int start_beats;
        bit continues;
        bit started;
        bit done;
        longint first_cycle;
        int stalls;
    endclass

    class row_job;
        frame_job frame;
        int row;
        longint input_cycle;
        int beats_done;
        longint first_output;

        function new(frame_job owner, int frame_row, longint started);
            frame = owner;
            row = frame_row;
            input_cycle = started;
        endfunction
    endclass

    class stall_window;
        longint first;
        longint last;
        bit lossy;
        bit resolved;
    endclass

    typedef struct {
        longint      when;
        logic [63:0] data;
        logic        user;
        logic        last;
    } seen_beat_t;

    // content
    function automatic void fill_random(frame_job frame, int filled_rows);
        for (int index = 0; index < filled_rows * FRAME_WIDTH; index++) begin
            frame.model.current[index] = 8'(random_word());
            frame.model.next[index] = 8'(random_word());
        end
    endfunction

    function automatic int block_mean(frame_job frame, int column, int row);
        int sum = 0;
        for (int y = 0; y < BLOCK_SIZE; y++) begin
            for (int x = 0; x < BLOCK_SIZE; x++) begin
                sum += frame.model.luma_current(column * BLOCK_SIZE + x, row * BLOCK_SIZE + y);
            end
        end
        return sum / (BLOCK_SIZE * BLOCK_SIZE);
    endfunction

    function automatic block_t make_block(int dx, int dy, int mean);
        block_t block;
        block.unused = 8'(random_word());
        block.mean = 8'(limit_byte(mean));
        block.dx = 8'(dx);
        block.dy = 8'(dy);
        return block;
    endfunction

    // Frame n+1 is frame n moved by a motion of its own in each 240-column
    // region, plus noise, and most block vectors follow that motion.
    function automatic void fill_motion(frame_job frame, frame_job earlier, int filled_rows);
        int motion_x[8];
        int motion_y[8];
        foreach (motion_x[i]) begin
            motion_x[i] = random_between(-12, 12);
            motion_y[i] = random_between(-3, 3);
        end
        for (int index = 0; index < filled_rows * FRAME_WIDTH; index++) begin
            if (earlier != null && earlier.rows == frame.rows) frame.model.current[index] = earlier.model.next[index];
            else frame.model.current[index] = 8'(random_word());
        end
        for (int y = 0; y < filled_rows; y++) begin
            for (int x = 0; x < FRAME_WIDTH; x++) begin
                int region = x / 240;
                int moved = frame.model.luma_current(x - motion_x[region], y - motion_y[region]);
                frame.model.next[y * FRAME_WIDTH + x] = 8'(limit_byte(moved + random_between(-4, 4)));
            end
        end
        for (int row = 0; row < filled_rows / BLOCK_SIZE; row++) begin
            for (int column = 0; column < BLOCK_COLUMNS; column++) begin
                int region = (column * BLOCK_SIZE + 4) / 240;
                int dx = motion_x[region];
                int dy = motion_y[region];
                int pick = random_between(0, 99);
                if (pick < 12) begin
                    dx = random_between(-30, 30);
                    dy = random_between(-6, 6);
                end else if (pick < 16) begin
                    dx += random_between(-1, 1);
                    dy += random_between(-1, 1);
                end else if (pick < 18) begin
                    dx = random_between(97, 127);
                end
                frame.model.blocks[row * BLOCK_COLUMNS + column] =
                    make_block(dx, dy, block_mean(frame, column, row) + random_between(-40, 40));
            end
        end
    endfunction

    function automatic void set_all_blocks(frame_job frame, int dx, int dy);
        foreach (frame.model.blocks[i]) frame.model.blocks[i] = make_block(dx, dy, random_between(0, 255));
    endfunction

    function automatic void set_random_blocks(frame_job frame);
        foreach (frame.model.blocks[i]) begin
            frame.model.blocks[i] = make_block(random_between(-RANGE_X, RANGE_X), random_between(-RANGE_Y, RANGE_Y), random_between(0, 255));
        end
    endfunction

    // luma source
    frame_job luma_jobs[$];
    frame_job luma_frame;
    int luma_beat;
    int luma_idle = 0;
    bit luma_gap_taken;
    bit luma_synced = 1'b0;

    always @(negedge clk) drive_luma();

    function automatic void drive_luma();
        if (luma_frame == null && luma_jobs.size() > 0) begin
            luma_frame = luma_jobs.pop_front();
            luma_beat = 0;
            luma_gap_taken = 1'b0;
        end
        if (luma_frame == null) begin
            s_luma_tvalid = 1'b0;
            return;
        end
        if (luma_idle == 0 && !luma_gap_taken && luma_frame.gap_before.exists(luma_beat)) begin
            luma_idle = luma_frame.gap_before[luma_beat];
            luma_gap_taken = 1'b1;
        end
        if (luma_idle > 0) begin
            luma_idle--;
            s_luma_tvalid = 1'b0;
            return;
        end
        s_luma_tvalid = 1'b1;
        s_luma_tdata = luma_frame.luma_word(luma_beat);
        s_luma_tuser = luma_beat == 0;
        s_luma_tlast = luma_frame.luma_last(luma_beat);
        if (s_luma_tready) begin
            luma_transferred(luma_frame, luma_beat, cycle + 1);
            luma_beat++;
            luma_gap_taken = 1'b0;
            if (luma_beat >= luma_frame.beats_to_send()) begin
                luma_frame.luma_done = 1'b1;
                luma_frame = null;
            end
        end
    endfunction

    // output rows expected, oldest first
    row_job expected_rows[$];
    frame_job luma_latest;

    // A tuser before the latest frame is complete cuts that frame short, and its rows
    // that would start after the cut are never sent.
    function automatic void cut_frame(frame_job frame, longint cut);
        row_job kept[$];
        longint busy = -1;
        frame.cut_cycle = cut;
        foreach (expected_rows[i]) begin
            row_job row = expected_rows[i];
            if (row.frame == frame && !row_sent_at_cut(row.input_cycle, cut)) begin
                frame.rows_started--;
                frame.rows_dropped++;
                continue;
            end
            if (row.frame == frame) busy = row.input_cycle + ROW_START_DELAY + ROW_BUSY_CYCLES;
            kept.push_back(row);
        end
        expected_rows = kept;
        drop_row_starts(frame.id, cut, busy);
    endfunction

    function automatic void luma_transferred(frame_job frame, int beat, longint when);
        int period = beat / LINE_BEATS;
        frame.luma_beats_done++;
        frame.last_beat_cycle = when;
        if (beat == 0) begin
            if (luma_latest != null && luma_latest != frame) begin
                if (!luma_latest.luma_complete()) cut_frame(luma_latest, when);
            end
            luma_latest = frame;
            luma_synced = 1'b1;
            frame.luma_started = 1'b1;
            frame.tuser_cycle = when;
            luma_starts.push_back('{when, frame.id, 0, frame.rows});
        end
        if (!luma_synced || frame.aborted) return;
        if (beat % LINE_BEATS == 0 && period < frame.rows) begin
            row_job row = new(frame, period, when);
            frame.rows_started++;
            expected_rows.push_back(row);
            row_starts.push_back('{when + ROW_START_DELAY, frame.id, period, frame.rows});
            rows_busy_until[frame.id] = when + ROW_START_DELAY + ROW_BUSY_CYCLES;
        end
    endfunction

    // vector source
    vector_job vector_jobs[$];
    vector_job vector_current;
    int vector_beat;
    int vector_idle = 0;
    bit vector_gap_taken;

    always @(negedge clk) drive_vectors();

    // The frame's last beat has transferred before the next cycle.
    function automatic bit luma_ended(frame_job frame);
        if (frame == null) return 1'b1;
        return frame.luma_done && frame.last_beat_cycle < cycle + 1;
    endfunction

    function automatic bit vector_may_start(vector_job job);
        return job.after == null || (job.after.luma_started && job.after.tuser_cycle <= cycle
                                     && job.after.luma_beats_done >= longint'(job.start_beats));
    endfunction

    function automatic void drive_vectors();
        block_t block;
        if (vector_current == null && vector_jobs.size() > 0 && vector_may_start(vector_jobs[0])) begin
            vector_current = vector_jobs.pop_front();
            vector_beat = 0;
            vector_gap_taken = 1'b0;
        end
        if (vector_current == null) begin
            s_bvec_tvalid = 1'b0;
            return;
        end
        if (vector_idle == 0 && !vector_gap_taken && vector_current.gap_percent > 0) begin
            gap_random_state = shuffle(gap_random_state);
            vector_gap_taken = 1'b1;
            if (gap_random_state % 100 < vector_current.gap_percent) vector_idle = 1 + int'((gap_random_state >> 8) % 6);
        end
        if (vector_idle > 0) begin
            vector_idle--;
            s_bvec_tvalid = 1'b0;
            return;
        end
        if (vector_beat == vector_current.hold_beat && (vector_current.owner.rows_out < vector_current.hold_rows
                                                         || vector_current.hold_to_luma_end && !luma_ended(vector_current.owner))) begin
            s_bvec_tvalid = 1'b0;
            return;
        end
        block = vector_current.blocks[vector_beat];
        s_bvec_tvalid = 1'b1;
        s_bvec_tdata = block;
        s_bvec_tuser = vector_beat == 0 && !vector_current.continues;
        s_bvec_tlast = vector_current.owner != null ? vector_current.owner.vector_last(vector_beat)
                                                    : vector_beat % BLOCK_COLUMNS == BLOCK_COLUMNS - 1;
        if (!s_bvec_tready) begin
            vector_current.stalls++;
            return;
        end
        if (vector_beat == 0) begin
            vector_current.started = 1'b1;
            vector_current.first_cycle = cycle + 1;
        end
        if (vector_beat == vector_current.hold_beat) vector_current.resumed_cycle = cycle + 1;
        vector_beat++;
        vector_gap_taken = 1'b0;
        if (vector_beat >= vector_current.beats) begin
            vector_current.done = 1'b1;
            vector_current = null;
        end
    endfunction

    function automatic vector_job vectors_of(frame_job frame);
        vector_job job = new;
        job.blocks = frame.model.blocks;
        job.beats = frame.vector_beats;
        job.owner = frame;
        job.after = frame;
        job.gap_percent = frame.vector_gap_percent;
        return job;
    endfunction

    function automatic vector_job stray_vectors(int block_rows);
        vector_job job = new;
        job.blocks = new[BLOCK_COLUMNS * block_rows];
        foreach (job.blocks[i]) job.blocks[i] = make_block(random_between(-20, 20), random_between(-5, 5), random_between(0, 255));
        job.beats = BLOCK_COLUMNS * block_rows;
        return job;
    endfunction

    // block-vector ready
    // Each stripe's vector queue and field slots follow the interface description cycle
    // by cycle, from the transfers at the ports and the output rows' start times, and
    // s_bvec_tready must match the model in every cycle. The model takes FRAME_ROWS as
    // brought up, so it runs only where no commit changes it while frames run.
    localparam longint ROW_START_DELAY = 9571;
    localparam int QUEUE_READY_LIMIT = 10;

    typedef struct {
        longint counted_from;
        int     frame;
        int     block_row;
        bit     row_first;
    } queued_block_t;

    typedef struct {
        longint at;
        int     frame;
        int     row;
        int     rows;
    } frame_event_t;

    class stripe_queue;
        queued_block_t entries[$];
        int slot_frame[3];
        int slot_row[3];

        function new();
            foreach (slot_frame[i]) slot_frame[i] = -1;
        endfunction

        function int counted(longint now);
            int count = 0;
            foreach (entries[i]) if (entries[i].counted_from <= now) count++;
            return count;
        endfunction
    endclass

    bit ready_model_on = 1'b0;
    int ready_model_rows;
    stripe_queue stripe_queues[STRIPES];
    frame_event_t luma_starts[$];
    frame_event_t row_starts[$];
    frame_event_t frame_ends[$];
    longint latest_row_start;
    int waiting_luma;
    int accepted_frame;
    bit vector_accepting;
    int vector_position;
    bit ready_predicted;
    longint ready_checked_from;

    // Luma frames in the order of their tusers, the newest as the stripes see it four
    // cycles later, and the last cycle in which each frame has a row to start or in progress.
    frame_event_t newest_pending[$];
    int newest_frame;
    int start_order[int];
    int starts_seen;
    longint rows_busy_until[int];

    function automatic void clear_ready_model(longint now);
        foreach (stripe_queues[k]) stripe_queues[k] = new;
        luma_starts.delete();
        row_starts.delete();
        frame_ends.delete();
        latest_row_start = -100000;
        waiting_luma = -1;
        accepted_frame = -1;
        vector_accepting = 1'b0;
        vector_position = 0;
        ready_checked_from = now + 6;
        newest_pending.delete();
        newest_frame = -1;
        start_order.delete();
        starts_seen = 0;
        rows_busy_until.delete();
    endfunction

    function automatic void drop_row_starts(int frame, longint cut, longint busy);
        frame_event_t kept[$];
        foreach (row_starts[i]) begin
            if (row_starts[i].frame != frame || row_start_kept(row_starts[i].at, cut)) kept.push_back(row_starts[i]);
        end
        row_starts = kept;
        rows_busy_until[frame] = busy;
    endfunction

    function automatic bit older_than_newest(int frame);
        if (!start_order.exists(frame) || !start_order.exists(newest_frame)) return 1'b0;
        return start_order[frame] < start_order[newest_frame];
    endfunction

    function automatic bit older_rows_left(longint now);
        foreach (rows_busy_until[frame]) begin
            if (older_than_newest(frame) && rows_busy_until[frame] >= now) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void release_older_slots();
        foreach (stripe_queues[k]) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (stripe_queues[k].slot_frame[slot] >= 0 && older_than_newest(stripe_queues[k].slot_frame[slot])) begin
                    stripe_queues[k].slot_frame[slot] = -1;
                end
            end
        end
    endfunction

    function automatic bit field_read(longint now);
        longint offset = now - latest_row_start;
        if (offset < 0) return 1'b0;
        if (offset <= 3 || offset == 8 || offset == 9) return 1'b1;
        return offset >= 29 && offset <= 29 + 16 * 58 + 1 && (offset - 29) % 16 <= 1;
    endfunction

    function automatic void keep_block(longint now, int beat);
        int block_row = beat / BLOCK_COLUMNS;
        int column = beat % BLOCK_COLUMNS;
        if (block_row >= ready_model_rows / BLOCK_SIZE) return;
        for (int k = 0; k < STRIPES; k++) begin
            int first = k == 0 ? 0 : 60 * k - 13;
            int last = k == STRIPES - 1 ? BLOCK_COLUMNS - 1 : 60 * k + 71;
            if (column >= first && column <= last) begin
                queued_block_t entry;
                entry.counted_from = now + 4;
                entry.frame = accepted_frame;
                entry.block_row = block_row;
                entry.row_first = column == first;
                stripe_queues[k].entries.push_back(entry);
            end
        end
    endfunction

    function automatic void release_slots(int frame, int block_row, bit others);
        foreach (stripe_queues[k]) begin
            for (int slot = 0; slot < 3; slot++) begin
                int held = stripe_queues[k].slot_frame[slot];
                if (held < 0) continue;
                if (others ? held != frame : held == frame && (block_row < 0 || stripe_queues[k].slot_row[slot] == block_row)) begin
                    stripe_queues[k].slot_frame[slot] = -1;
                end
            end
        end
    endfunction

    always @(posedge clk) if (ready_model_on) step_ready_model(cycle + 1);

    function automatic void step_ready_model(longint now);
        bit stripes_ready = 1'b1;
        bit transfer;
        bit tuser_transfer;
        bit reading;

        if (!rst_n || scan_en) begin
            clear_ready_model(now);
            return;
        end
        if (now >= ready_checked_from && s_bvec_tready !== ready_predicted) begin
            fail($sformatf("s_bvec_tready is %b, the model expects %b (queues %0d %0d %0d %0d)", s_bvec_tready, ready_predicted,
                           stripe_queues[0].counted(now), stripe_queues[1].counted(now),
                           stripe_queues[2].counted(now), stripe_queues[3].counted(now)));
        end

        // ready for the next cycle
        foreach (stripe_queues[k]) if (stripe_queues[k].counted(now) >= QUEUE_READY_LIMIT) stripes_ready = 1'b0;
        transfer = s_bvec_tvalid === 1'b1 && s_bvec_tready === 1'b1;
        tuser_transfer = transfer && s_bvec_tuser === 1'b1;
        ready_predicted = stripes_ready || (!vector_accepting && !tuser_transfer);

        // transfers, a luma frame's tuser before a vector frame's
        // A luma tuser ends the vector frame being accepted, from its own cycle on.
        while (luma_starts.size() > 0 && luma_starts[0].at <= now) begin
            frame_event_t start = luma_starts.pop_front();
            waiting_luma = start.frame;
            vector_accepting = 1'b0;
            start_order[start.frame] = starts_seen;
            starts_seen++;
            newest_pending.push_back(start);
        end
        if (tuser_transfer) begin
            accepted_frame = waiting_luma;
            waiting_luma = -1;
            vector_accepting = accepted_frame >= 0;
            vector_position = 0;
        end
        if (transfer && vector_accepting) keep_block(now, vector_position);
        if (transfer) vector_position++;

        // queue heads leave in cycles without a field read
        while (row_starts.size() > 0 && row_starts[0].at < now) void'(row_starts.pop_front());
        if (row_starts.size() > 0 && row_starts[0].at == now) latest_row_start = now;
        reading = field_read(now);
        foreach (stripe_queues[k]) begin
            stripe_queue queue = stripe_queues[k];
            if (!reading && queue.entries.size() > 0 && queue.entries[0].counted_from <= now) begin
                queued_block_t head = queue.entries[0];
                int slot = head.block_row % 3;
                if (!head.row_first) begin
                    void'(queue.entries.pop_front());
                end else if (queue.slot_frame[slot] < 0) begin
                    queue.slot_frame[slot] = head.frame;
                    queue.slot_row[slot] = head.block_row;
                    void'(queue.entries.pop_front());
                end
            end
        end

        // slots released in this cycle are free from the next
        if (row_starts.size() > 0 && row_starts[0].at == now) begin
            frame_event_t start = row_starts.pop_front();
            if (start.row == 0) release_slots(start.frame, -1, 1'b1);
            if (start.row >= 12 && (start.row - 12) % BLOCK_SIZE == 0) release_slots(start.frame, (start.row - 12) / BLOCK_SIZE, 1'b0);
            if (start.row == start.rows - 1) begin
                frame_event_t last = start;
                last.at = now + LINE_BEATS;
                frame_ends.push_back(last);
            end
        end
        while (frame_ends.size() > 0 && frame_ends[0].at == now) release_slots(frame_ends.pop_front().frame, -1, 1'b0);

        // slots of older luma frames, once none of their rows is left
        while (newest_pending.size() > 0 && newest_pending[0].at <= now - 4) newest_frame = newest_pending.pop_front().frame;
        if (newest_frame >= 0 && !older_rows_left(now)) release_older_slots();
    endfunction

    // output check
    stall_window stalls[$];
    int lost_beats = 0;
    longint row_span_cycles = 0;
    longint row_span_beats = 0;
    longint worst_latency = LATENCY;
    int rows_checked = 0;

    function automatic bit stalled(longint when);
        foreach (stalls[i]) begin
            if (when >= stalls[i].first && when <= stalls[i].last) return 1'b1;
        end
        return 1'b0;
    endfunction

    // After a stall the FIFO drains, so a beat may leave late until it has caught up.
    function automatic bit lateness_allowed(longint nominal, longint when);
        foreach (stalls[i]) begin
            if (nominal >= stalls[i].first - 10 && nominal <= stalls[i].last + 40 && when <= stalls[i].last + 16) return 1'b1;
        end
        return 1'b0;
    endfunction

    logic        held_valid = 1'b0;
    logic [65:0] held_beat;

    always @(negedge clk) watch_output();

    function automatic void watch_output();
        // With scan_en high the outputs of a domain out of reset are not specified.
        if (scan_en && rst_n) begin
            held_valid = 1'b0;
            return;
        end
        if (held_valid && rst_n && (m_vout_tvalid !== 1'b1 || {m_vout_tuser, m_vout_tlast, m_vout_tdata} !== held_beat)) begin
            fail("an output beat changed while m_vout_tready was low");
        end
        m_vout_tready = !stalled(cycle + 1);
        held_valid = m_vout_tvalid === 1'b1 && !m_vout_tready;
        held_beat = {m_vout_tuser, m_vout_tlast, m_vout_tdata};
        if (!rst_n) begin
            if (s_luma_tready !== 1'b0) fail("s_luma_tready is not low during the core reset");
            if (s_bvec_tready !== 1'b0) fail("s_bvec_tready is not low during the core reset");
            if (m_vout_tvalid !== 1'b0) fail("m_vout_tvalid is not low during the core reset");
            return;
        end
        if (m_vout_tvalid === 1'b1 && m_vout_tready) output_transferred(cycle + 1);
    endfunction

    function automatic string lanes_text(logic [63:0] word);
        string text = "";
        for (int lane = 0; lane < STRIPES; lane++) begin
            text = {text, $sformatf(" (%0d,%0d)", $signed(word[16 * lane +: 8]), $signed(word[16 * lane + 8 +: 8]))};
        end
        return text;
    endfunction

    function automatic void report_mismatch(row_job row, int beat, logic [63:0] seen, logic [63:0] mask);
        for (int lane = 0; lane < STRIPES; lane++) begin
            int x = lane * STRIPE_WIDTH + beat;
            if ((((seen ^ row.frame.output_word(row.row, beat)) & mask) >> (16 * lane) & 64'hffff) != 0) begin
                result_t result = row.frame.results[row.row * FRAME_WIDTH + x];
                fail($sformatf("frame %0d row %0d pixel %0d (stripe %0d): expected vector (%0d,%0d), cost %0d, candidate %0d; got (%0d,%0d)",
                               row.frame.id, row.row, x, lane, result.dx, result.dy, result.cost, result.candidate,
                               $signed(seen[16 * lane +: 8]), $signed(seen[16 * lane + 8 +: 8])));
            end
        end
    endfunction

    bit verbose = 1'b0;
    stall_window recovering;
    seen_beat_t recovery[$];

    // A stall that overflowed the FIFO and whose drain this beat belongs to.
    function automatic stall_window overflow_before(longint when);
        foreach (stalls[i]) begin
            if (stalls[i].lossy && !stalls[i].resolved && when > stalls[i].last && when <= stalls[i].last + 40) return stalls[i];
        end
        return null;
    endfunction

    function automatic bit expected_at(int offset, output row_job row, output int beat);
        int remaining = offset;
        foreach (expected_rows[i]) begin
            int left = ROW_BEATS - expected_rows[i].beats_done;
            if (remaining < left) begin
                row = expected_rows[i];
                beat = expected_rows[i].beats_done + remaining;
                return 1'b1;
            end
            remaining -= left;
        end
        return 1'b0;
    endfunction

    function automatic longint due(row_job row, int beat);
        return row.input_cycle + LATENCY + 2 * beat;
    endfunction

    function automatic bit agrees_with(row_job row, int beat, seen_beat_t seen);
        return ((seen.data ^ row.frame.output_word(row.row, beat)) & row.frame.output_mask(row.row)) == 0
               && seen.user == (row.row == 0 && beat == 0) && seen.last == (beat == ROW_BEATS - 1);
    endfunction

    function automatic void output_transferred(longint when);
        seen_beat_t seen;
        seen.when = when;
        seen.data = m_vout_tdata;
        seen.user = m_vout_tuser;
        seen.last = m_vout_tlast;
        if (recovering == null) recovering = overflow_before(when);
        if (recovering != null) begin
            recovery.push_back(seen);
            if (recovery.size() >= 2 && when >= recovering.last + 4 && recovery[recovery.size() - 2].when == when - 2) begin
                resolve_overflow();
            end
            return;
        end
        check_beat(seen);
    endfunction

    // After an overflow the FIFO sends the beats it kept from the stall's start, then
    // those that found room once tready rose, one a cycle, until a beat leaves two
    // cycles after the one before and so is on time again. Beats of equal data cannot
    // be told apart, so the split between the two groups is found from that last beat.
    function automatic void resolve_overflow();
        int count = recovery.size();
        int on_time = -1;
        int kept = -1;
        row_job row;
        int beat;
        for (int offset = 0; expected_at(offset, row, beat); offset++) begin
            if (due(row, beat) == recovery[count - 1].when) begin
                on_time = offset;
                break;
            end
            if (due(row, beat) > recovery[count - 1].when) break;
        end
        if (on_time < 0) begin
            fail($sformatf("no beat was due in cycle %0d, when the output caught up after the overflow", recovery[count - 1].when));
        end else begin
            for (int held = count - 1 < 6 ? count - 1 : 6; held >= 0 && kept < 0; held--) begin
                bit fits = on_time - (count - held) + 1 >= held;
                for (int i = 0; i < count && fits; i++) begin
                    int offset = i < held ? i : on_time - (count - 1 - i);
                    fits = expected_at(offset, row, beat) && agrees_with(row, beat, recovery[i]) && due(row, beat) <= recovery[i].when;
                end
                if (fits) kept = held;
            end
            if (kept < 0) fail($sformatf("the %0d beats after the overflow match no run of kept and lost beats", count));
        end
        for (int i = 0; i < count; i++) begin
            if (kept >= 0 && i == kept) begin
                repeat (on_time - count + 1) begin
                    row = expected_rows[0];
                    lost_beats++;
                    advance_row(row);
                end
            end
            if (expected_rows.size() > 0) check_beat(recovery[i]);
        end
        recovery.delete();
        recovering.resolved = 1'b1;
        recovering = null;
    endfunction

    function automatic void check_beat(seen_beat_t seen);
        row_job row;
        int beat;
        longint nominal;
        bit agrees;
        if (expected_rows.size() == 0) begin
            fail($sformatf("output beat with no row expected: tuser %0b tlast %0b lanes%s", seen.user, seen.last, lanes_text(seen.data)));
            return;
        end
        row = expected_rows[0];
        beat = row.beats_done;
        nominal = due(row, beat);
        agrees = agrees_with(row, beat, seen);
        if (verbose) begin
            $display("output cycle %0d: frame %0d row %0d beat %0d due %0d%s%s", seen.when, row.frame.id, row.row, beat,
                     nominal, agrees ? "" : " mismatch", lanes_text(seen.data));
        end
        if (!agrees) begin
            if (seen.user !== (row.row == 0 && beat == 0) || seen.last !== (beat == ROW_BEATS - 1)) begin
                fail($sformatf("frame %0d row %0d beat %0d: tuser %0b tlast %0b, expected %0b %0b",
                               row.frame.id, row.row, beat, seen.user, seen.last, row.row == 0 && beat == 0, beat == ROW_BEATS - 1));
            end
            report_mismatch(row, beat, seen.data, row.frame.output_mask(row.row));
        end
        if (seen.when != nominal && !(seen.when > nominal && lateness_allowed(nominal, seen.when))) begin
            fail($sformatf("frame %0d row %0d beat %0d left %0d cycles after its input row, expected %0d",
                           row.frame.id, row.row, beat, seen.when - row.input_cycle, nominal - row.input_cycle));
        end
        if (beat == 0) begin
            row.first_output = seen.when;
            if (seen.when - row.input_cycle != LATENCY && (worst_latency == LATENCY ||
                    magnitude(int'(seen.when - row.input_cycle - LATENCY)) > magnitude(int'(worst_latency - LATENCY)))) begin
                worst_latency = seen.when - row.input_cycle;
            end
        end
        if (beat == ROW_BEATS - 1 && row.first_output != 0) begin
            row_span_cycles += seen.when - row.first_output;
            row_span_beats += longint'(ROW_BEATS) - 1;
            rows_checked++;
        end
        advance_row(row);
    endfunction

    function automatic void advance_row(row_job row);
        row.beats_done++;
        if (row.beats_done == ROW_BEATS) begin
            void'(expected_rows.pop_front());
            row.frame.rows_out++;
        end
    endfunction

`ifdef PARTITION_PROBES
    // partition latency
    // Stripe 0's bank pins and result port are watched from inside the design, so this part
    // is built only with PARTITION_PROBES defined. Elsewhere the bench keeps to the ports, as
    // it must for the netlist runs.
    // The row-start window reads the four streams' new pairs in its eight cycles, straight
    // after the frame n prefetch, so its eighth read fetches the last word of the row's first
    // pixel. Inputs seen at a falling edge are registered into the bank at the next rising
    // edge, and a result seen there was registered at the edge before. The figure is the
    // number of cycles between those two edges.
    localparam logic [8:0] FRAME_N_BASE = 9'd425;
    localparam int WINDOW_CYCLES = 8;
    localparam int LATENCY_LIMIT = 11;

    bit     latency_watch = 1'b0;
    bit     frame_n_read_before = 1'b0;
    int     window_reads = 0;
    longint window_last_read = -1;
    bit     result_in_row = 1'b0;
    int     latency_rows = 0;
    longint latency_worst = 0;

    always @(negedge clk) if (latency_watch) watch_partition();

    function automatic void watch_partition();
        logic [3:0] enable;
        logic [3:0] write;
        logic [8:0] address[4];
        bit stream_read = 1'b0;
        bit frame_n_read = 1'b0;

        enable = {dut.u_stripe0.u_store.g_bank[3].u_bank.enable, dut.u_stripe0.u_store.g_bank[2].u_bank.enable,
                  dut.u_stripe0.u_store.g_bank[1].u_bank.enable, dut.u_stripe0.u_store.g_bank[0].u_bank.enable};
        write = {dut.u_stripe0.u_store.g_bank[3].u_bank.write, dut.u_stripe0.u_store.g_bank[2].u_bank.write,
                 dut.u_stripe0.u_store.g_bank[1].u_bank.write, dut.u_stripe0.u_store.g_bank[0].u_bank.write};
        address[0] = dut.u_stripe0.u_store.g_bank[0].u_bank.addr;
        address[1] = dut.u_stripe0.u_store.g_bank[1].u_bank.addr;
        address[2] = dut.u_stripe0.u_store.g_bank[2].u_bank.addr;
        address[3] = dut.u_stripe0.u_store.g_bank[3].u_bank.addr;
        for (int bank = 0; bank < 4; bank++) begin
            if (enable[bank] === 1'b1 && write[bank] === 1'b0) begin
                if (address[bank] >= FRAME_N_BASE) frame_n_read = 1'b1;
                else stream_read = 1'b1;
            end
        end

        // row-start windows
        if (stream_read && (frame_n_read_before || window_reads > 0)) window_reads++;
        else window_reads = 0;
        if (window_reads == WINDOW_CYCLES) begin
            window_last_read = cycle + 1;
            window_reads = 0;
        end
        frame_n_read_before = frame_n_read;

        // first results of rows
        if (dut.u_stripe0.res_valid === 1'b1) begin
            if (!result_in_row) begin
                if (window_last_read < 0) begin
                    fail("stripe 0 sent the first result of a row with no row-start window read before it");
                end else begin
                    longint cycles = cycle - window_last_read;
                    if (cycles > latency_worst) latency_worst = cycles;
                    latency_rows++;
                    window_last_read = -1;
                end
            end
            result_in_row = dut.u_stripe0.res_eol !== 1'b1;
        end
    endfunction

    function automatic void report_partition_latency(int rows);
        $display("partition latency: %0d cycles from bank read to partition port, worst of %0d rows", latency_worst, latency_rows);
        if (latency_rows == 0) fail("no row of stripe 0 was traced from its bank read to the partition port");
        else if (latency_worst > LATENCY_LIMIT) fail($sformatf("stripe 0 takes %0d cycles from a bank read to the partition port, more than %0d",
                                                             latency_worst, LATENCY_LIMIT));
        if (latency_rows != rows) fail($sformatf("%0d rows of stripe 0 were traced, expected %0d", latency_rows, rows));
    endfunction
`endif

    // register ring
    // Each flit driven on a falling edge must come back on ring_out one ring
    // cycle later, unchanged or, for this node, replaced by its response.
    class ring_flit;
        logic [15:0] data;
        logic [15:0] expected;
        bit compare;
        bit in_reset;
        int epoch;
        logic [15:0] seen;
        bit seen_valid;
        bit checked;
    endclass

    ring_flit ring_queue[$];
    ring_flit ring_last;
    int ring_epoch = 0;

    always @(negedge ring_clk) begin
        watch_ring();
        drive_ring();
    end

    // The node's reset ends at the second ring_clk edge after ring_rst_n rises, or as it
    // rises in test_mode.
    int ring_edges_after_release = 0;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) ring_edges_after_release = 0;
        else if (ring_edges_after_release < 2) ring_edges_after_release++;
    end

    function automatic void watch_ring();
        bit expect_valid;
        if (scan_en && ring_rst_n) return;
        if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid is not low during the ring reset");
        if (ring_last == null) begin
            if (ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid is high with no flit a cycle earlier");
            return;
        end
        expect_valid = ring_rst_n && !ring_last.in_reset && ring_last.epoch == ring_epoch;
        ring_last.seen = ring_out_data;
        ring_last.seen_valid = ring_out_valid === 1'b1;
        ring_last.checked = 1'b1;
        if (ring_last.seen_valid != expect_valid) begin
            fail($sformatf("flit %04h: ring_out_valid %0b one cycle later, expected %0b", ring_last.data, ring_out_valid, expect_valid));
        end else if (expect_valid && ring_last.compare && ring_out_data !== ring_last.expected) begin
            fail($sformatf("flit %04h left the ring as %04h, expected %04h", ring_last.data, ring_out_data, ring_last.expected));
        end
        ring_last = null;
    endfunction

    function automatic void drive_ring();
        if (ring_queue.size() == 0) begin
            ring_in_valid = 1'b0;
            ring_in_data = 16'(random_word());
            return;
        end
        ring_last = ring_queue.pop_front();
        ring_last.in_reset = !ring_rst_n || ring_edges_after_release < (test_mode ? 0 : 2);
        ring_last.epoch = ring_epoch;
        ring_in_valid = 1'b1;
        ring_in_data = ring_last.data;
    endfunction

    function automatic logic [15:0] request(bit write, logic [5:0] node, logic [7:0] address);
        return {1'b0, write, node, address};
    endfunction

    function automatic bit for_this_node(logic [15:0] header);
        return !header[15] && header[13:8] == NODE;
    endfunction

    function automatic void queue_packet(logic [15:0] header, logic [15:0] data, output ring_flit first, output ring_flit second);
        first = new;
        second = new;
        first.data = header;
        first.expected = for_this_node(header) ? header | 16'h8000 : header;
        first.compare = 1'b1;
        second.data = data;
        second.expected = data;
        second.compare = !for_this_node(header);
        ring_queue.push_back(first);
        ring_queue.push_back(second);
    endfunction

    task automatic ring_packet(logic [15:0] header, logic [15:0] data, output logic [15:0] reply, output bit replied);
        ring_flit first;
        ring_flit second;
        queue_packet(header, data, first, second);
        while (!second.checked) @(posedge ring_clk);
        reply = second.seen;
        replied = first.seen_valid && second.seen_valid;
    endtask

    task automatic reg_read(logic [7:0] address, output logic [15:0] value);
        bit replied;
        ring_packet(request(1'b0, NODE, address), 16'(random_word()), value, replied);
        if (!replied) fail($sformatf("no response to a read of register %02h", address));
    endtask

    task automatic reg_write(logic [7:0] address, logic [15:0] value, int expected_status);
        logic [15:0] status;
        bit replied;
        ring_packet(request(1'b1, NODE, address), value, status, replied);
        if (!replied) fail($sformatf("no response to a write of register %02h", address));
        else if (expected_status != ANY_STATUS && status != 16'(expected_status)) begin
            fail($sformatf("write of %04h to register %02h answered status %0d, expected %0d", value, address, status, expected_status));
        end
    endtask

    task automatic expect_register(logic [7:0] address, logic [15:0] mask, logic [15:0] expected, string what);
        logic [15:0] value;
        reg_read(address, value);
        if ((value & mask) != (expected & mask)) begin
            fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, value, expected, mask));
        end
    endtask

    // Firmware retries a configuration write that a commit in progress refused.
    task automatic reg_write_retry(logic [7:0] address, logic [15:0] value);
        logic [15:0] status;
        bit replied;
        repeat (2000) begin
            ring_packet(request(1'b1, NODE, address), value, status, replied);
            if (replied && status == 16'(DONE)) return;
            if (!replied || status != 16'(REFUSED)) begin
                fail($sformatf("write of %04h to register %02h answered status %0d", value, address, status));
                return;
            end
        end
        fail($sformatf("write to register %02h refused for 2000 tries", address));
    endtask

    task automatic wait_status(logic [15:0] mask, logic [15:0] value, real limit_us, string what);
        logic [15:0] status;
        real limit = $realtime + limit_us * 1000.0;
        forever begin
            reg_read(STATUS, status);
            if ((status & mask) == value) return;
            if ($realtime > limit) begin
                fail($sformatf("%s: STATUS still reads %04h after %0.1f us", what, status, limit_us));
                return;
            end
        end
    endtask

    task automatic write_set(int rows, table_t penalty);
        foreach (penalty[i]) reg_write_retry(PENALTY_BASE + 8'(i), 16'(penalty[i]));
        reg_write_retry(FRAME_ROWS, 16'(rows));
    endtask

    task automatic commit(bit clear_flags, bit wait_applied);
        reg_write_retry(CONTROL, clear_flags ? COMMIT | CLEAR_FLAGS : COMMIT);
        if (wait_applied) wait_status(PENDING, 16'h0, 200.0, "commit");
    endtask

    // snapshot
    task automatic read_snapshot(output histogram_t counts, output bit confirmed);
        logic [15:0] low;
        logic [15:0] high;
        logic [15:0] status;
        for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
            reg_read(HIST_BASE + 8'(2 * bin), low);
            reg_read(HIST_BASE + 8'(2 * bin + 1), high);
            counts[bin] = 32'({high[5:0], low});
        end
        reg_read(STATUS, status);
        confirmed = status[1];
    endtask

    function automatic void compare_histogram(histogram_t seen, histogram_t expected, string what);
        foreach (expected[bin]) begin
            if (seen[bin] != expected[bin]) begin
                fail($sformatf("%s: histogram bin %0d (%s) holds %0d, expected %0d", what, bin,
                               bin < CANDIDATES ? $sformatf("candidate %0d", bin) : $sformatf("cost bin %0d", bin - CANDIDATES),
                               seen[bin], expected[bin]));
            end
        end
    endfunction

    task automatic acknowledge_snapshot();
        logic [15:0] value;
        reg_write(SNAP_ACK, 16'h1, DONE);
        repeat (200) begin
            reg_read(SNAP_ACK, value);
            if (!value[0]) break;
        end
        if (value[0]) fail("SNAP_ACK still reads 1 long after the acknowledge");
        wait_status(SNAP_VALID, 16'h0, 20.0, "snapshot release");
    endtask

    task automatic check_snapshot(frame_job frame);
        histogram_t counts;
        bit confirmed;
        wait_status(SNAP_VALID, SNAP_VALID, 400.0, $sformatf("snapshot of frame %0d", frame.id));
        read_snapshot(counts, confirmed);
        if (!confirmed) fail($sformatf("SNAP_VALID fell while the snapshot of frame %0d was read", frame.id));
        compare_histogram(counts, frame.histogram, $sformatf("snapshot of frame %0d", frame.id));
        acknowledge_snapshot();
    endtask

    task automatic expect_flags(logic [15:0] top, logic [15:0] stripes, string what);
        expect_register(TOP_FLAGS, 16'h0007, top, {what, ", TOP_FLAGS"});
        expect_register(STRIPE_FLAGS, 16'hffff, stripes, {what, ", STRIPE_FLAGS"});
    endtask

    // reset release
    // The core's reset ends at the second rising clk edge after rst_n rises, or as it
    // rises in test_mode, and both tready outputs rise at the edge after that.
    initial forever begin
        int ready_edge;
        @(posedge rst_n);
        ready_edge = test_mode ? 1 : 3;
        for (int edge_index = 1; edge_index <= ready_edge; edge_index++) begin
            logic expected;
            @(posedge clk);
            @(negedge clk);
            if (!rst_n) break;
            expected = edge_index == ready_edge;
            if (s_luma_tready !== expected || s_bvec_tready !== expected) begin
                fail($sformatf("s_luma_tready %b and s_bvec_tready %b after clk edge %0d of the reset release, expected %b",
                               s_luma_tready, s_bvec_tready, edge_index, expected));
            end
        end
    end

    // resets
    // Resets are asserted just after a rising edge, away from the falling
    // edges on which the bench samples the ports.
    function automatic void abandon_traffic();
        foreach (expected_rows[i]) expected_rows[i].frame.aborted = 1'b1;
        expected_rows.delete();
        luma_synced = 1'b0;
        luma_latest = null;
        if (luma_frame != null) luma_frame.aborted = 1'b1;
        vector_current = null;
        vector_jobs.delete();
        vector_idle = 0;
    endfunction

    task automatic core_reset(int hold_cycles);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        abandon_traffic();
        repeat (hold_cycles) @(posedge clk);
        #1;
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_assert();
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        ring_epoch++;
    endtask

    task automatic ring_reset_release();
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
    endtask

    // sequencing
    int frames_made = 0;
    table_t penalty_in_force;

    function automatic frame_job new_frame(int rows);
        frame_job frame = new(frames_made, rows);
        frames_made++;
        frame.set_penalty(penalty_in_force);
        return frame;
    endfunction

    function automatic void send(frame_job frame);
        luma_jobs.push_back(frame);
        vector_jobs.push_back(vectors_of(frame));
    endfunction

    task automatic wait_period(frame_job frame, int period);
        while (frame.luma_beats_done < longint'(period) * LINE_BEATS) @(posedge clk);
    endtask

    task automatic wait_outputs(frame_job frame);
        while (!frame.outputs_done()) @(posedge clk);
    endtask

    // Rows of a frame cut short still leave on the line schedule, over lines never sent.
    function automatic void forget_rows(frame_job frame);
        row_job kept[$];
        foreach (expected_rows[i]) begin
            if (expected_rows[i].frame != frame) kept.push_back(expected_rows[i]);
        end
        expected_rows = kept;
    endfunction

    task automatic wait_idle();
        while (luma_frame != null || luma_jobs.size() > 0 || vector_current != null || vector_jobs.size() > 0
               || expected_rows.size() > 0) @(posedge clk);
    endtask

    task automatic bring_up(int rows, table_t penalty);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        ring_reset_release();

        // automatic commit, then ours
        repeat (6) @(posedge ring_clk);
        wait_status(PENDING | NEED_COMMIT, 16'h0, 50.0, "automatic commit after reset");
        write_set(rows, penalty);
        commit(1'b0, 1'b1);
        penalty_in_force = penalty;
        ready_model_rows = rows;
    endtask

    // In test_mode both reset synchronizers are bypassed, so each domain leaves its reset
    // as the input rises. Ends with both resets asserted and test_mode low.
    task automatic check_reset_bypass();
        logic [15:0] value;
        bit replied;
        test_mode = 1'b1;
        repeat (4) @(posedge ring_clk);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        ring_reset_release();
        ring_packet(request(1'b0, NODE, PENALTY_BASE + 8'd3), 16'h0, value, replied);
        if (!replied) fail("the read sent in the first ring cycle after a ring reset in test_mode got no response");
        else if (value != 16'd12) fail($sformatf("PENALTY[3] reads %04h after a ring reset in test_mode, expected 000c", value));
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        test_mode = 1'b0;
    endtask

    // A ring reset at the falling edge after the one that took the commit lands in the
    // core's four-cycle confirmation. Before any frame every commit applies at once, so
    // the ring's automatic commit of its reset values must complete, and ours after it.
    task automatic ring_reset_in_confirmation(int rows, table_t penalty);
        ring_flit first;
        ring_flit second;
        reg_write(PENALTY_BASE + 8'd5, 16'h0abc, DONE);
        queue_packet(request(1'b1, NODE, CONTROL), COMMIT, first, second);
        do begin
            @(negedge ring_clk);
            #1;
        end while (!second.checked);
        if (second.seen != 16'(DONE)) fail($sformatf("commit before the ring reset answered status %0d", second.seen));
        ring_rst_n = 1'b0;
        ring_epoch++;
        repeat (2) @(posedge ring_clk);
        ring_reset_release();
        repeat (2) @(posedge ring_clk);
        wait_status(PENDING | NEED_COMMIT, 16'h0, 20.0, "automatic commit after a ring reset in the confirmation");
        expect_register(PENALTY_BASE + 8'd5, 16'hffff, 16'd20, "PENALTY[5] after a ring reset in the confirmation");
        write_set(rows, penalty);
        commit(1'b0, 1'b1);
    endtask

    function automatic table_t ordinary_penalty();
        table_t penalty;
        int steps[PENALTY_ENTRIES] = '{0, 2, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512};
        foreach (penalty[i]) penalty[i] = 14'(steps[i]);
        return penalty;
    endfunction

    function automatic table_t random_penalty();
        table_t penalty;
        foreach (penalty[i]) penalty[i] = 14'(random_between(0, 300) * (i + 1) / 4);
        return penalty;
    endfunction

    function automatic void print_figures();
        if (row_span_beats == 0) begin
            fail("no whole output row was measured");
            return;
        end
        $display("FIGURE cycles_per_pixel %0.4f", real'(row_span_cycles) / real'(row_span_beats));
        $display("FIGURE latency_cycles %0d", worst_latency);
    endfunction

    // runs

    // Sustained traffic with natural motion, every vector and both snapshots checked.
    // With 32 rows, block row 3 shares the field slot of block row 0, so the second
    // frame's first block row waits for that slot until the first frame ends.
    task automatic run_workload();
        frame_job first;
        frame_job second;
        bring_up(32, ordinary_penalty());
`ifdef PARTITION_PROBES
        latency_watch = 1'b1;
`endif
        first = new_frame(32);
        fill_motion(first, null, 32);
        first.evaluate();
        second = new_frame(32);
        fill_motion(second, first, 32);
        second.evaluate();
        send(first);
        send(second);
        wait_outputs(first);
        check_snapshot(first);
        wait_outputs(second);
        check_snapshot(second);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after the workload");
        if (rows_checked != 64) fail($sformatf("%0d whole rows were measured, expected 64", rows_checked));
        print_figures();
`ifdef PARTITION_PROBES
        report_partition_latency(64);
`endif
    endtask

    // DR-1: block rows 0 and 1 at (0, +1), so output rows 0 to 11 have every candidate
    // there while the stripes write, and block row 2 at (0, 0) for the row starts of rows 20 to 23.
    task automatic run_banks();
        frame_job frame;
        bring_up(24, ordinary_penalty());
        frame = new_frame(24);
        fill_random(frame, 24);
        for (int index = 0; index < 2 * BLOCK_COLUMNS; index++) frame.model.blocks[index] = make_block(0, 1, random_between(0, 255));
        for (int index = 2 * BLOCK_COLUMNS; index < 3 * BLOCK_COLUMNS; index++) frame.model.blocks[index] = make_block(0, 0, random_between(0, 255));
        frame.evaluate();
        send(frame);
        wait_outputs(frame);
        check_snapshot(frame);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after vectors at (0, +1) and (0, 0)");
    endtask

    // DR-2: vectors with random gaps, then a vector frame held back by s_bvec_tready
    // until the field slots of the previous frame are released. The first snapshot is
    // left unacknowledged, so the second frame end overruns it.
    task automatic run_vectors();
        frame_job gaps;
        frame_job ahead;
        vector_job ahead_vectors;
        histogram_t counts;
        bit confirmed;
        bring_up(16, ordinary_penalty());
        gaps = new_frame(16);
        fill_motion(gaps, null, 16);
        gaps.vector_gap_percent = 40;
        gaps.evaluate();
        ahead = new_frame(16);
        fill_motion(ahead, gaps, 16);
        ahead.evaluate();
        send(gaps);
        luma_jobs.push_back(ahead);
        ahead_vectors = vectors_of(ahead);
        vector_jobs.push_back(ahead_vectors);
        wait_outputs(gaps);
        check_snapshot_held(gaps);
        wait_outputs(ahead);
        repeat (50) @(posedge clk);
        read_snapshot(counts, confirmed);
        if (!confirmed) fail("SNAP_VALID fell before the acknowledge");
        compare_histogram(counts, gaps.histogram, "snapshot kept through the next frame end");
        acknowledge_snapshot();
        wait_idle();
        if (ahead_vectors.stalls == 0) fail("the vector frame sent ahead was never held by s_bvec_tready");
        expect_flags(16'h2, 16'h0, "after the overrun snapshot");
    endtask

    // DR-3: a ring reset during a commit in mid-frame, whose reset values the next
    // frame takes, then a core reset in mid-frame during a commit and a snapshot read.
    // Each is followed by an access in the first cycle after it ends. Before them both
    // resets are released once in test_mode and a ring reset cuts a commit's
    // confirmation, and after them come a long idle and a whole frame.
    task automatic run_resets();
        frame_job frames[3];
        table_t second_set;
        histogram_t counts;
        logic [15:0] value;
        bit replied;
        int bins_before_reset;
        bit reset_done;
        vector_job stray;
        ring_flit first;
        ring_flit second;

        check_reset_bypass();
        bring_up(16, ordinary_penalty());
        ring_reset_in_confirmation(16, ordinary_penalty());
        frames[0] = new_frame(16);
        fill_motion(frames[0], null, 16);
        frames[0].evaluate();
        frames[1] = new_frame(1080);
        foreach (frames[1].model.penalty[i]) frames[1].model.penalty[i] = 14'(4 * i);
        fill_motion(frames[1], frames[0], 16);
        frames[1].periods = 17;
        frames[1].checked_rows = 5;
        frames[1].vector_beats = 2 * BLOCK_COLUMNS;
        frames[1].evaluate();
        send(frames[0]);
        send(frames[1]);

        // ring reset during a commit
        wait_period(frames[0], 8);
        reg_write(PENALTY_BASE, 16'h0123, DONE);
        queue_packet(request(1'b1, NODE, CONTROL), COMMIT, first, second);
        do begin
            @(negedge ring_clk);
            #1;
        end while (!second.checked);
        if (second.seen != 16'(DONE)) fail($sformatf("commit before the ring reset answered status %0d", second.seen));
        ring_reset_assert();
        queue_packet(request(1'b0, 6'h05, 8'h11), 16'h5a5a, first, second);
        repeat (3) @(posedge ring_clk);
        if (!second.checked) fail("a flit sent during the ring reset was not watched");
        ring_reset_release();
        queue_packet(request(1'b0, NODE, PENALTY_BASE + 8'd2), 16'h0, first, second);
        ring_packet(request(1'b0, NODE, PENALTY_BASE + 8'd1), 16'h0, value, replied);
        if (!second.checked) fail("a flit sent before the ring reset ended was not watched");
        if (!replied) fail("the read sent in the first ring cycle after the ring reset got no response");
        else if (value != 16'd4) fail($sformatf("PENALTY[1] reads %04h in the first cycle after the ring reset, expected 0004", value));
        expect_register(FRAME_ROWS, 16'hffff, 16'd1080, "FRAME_ROWS after the ring reset");
        expect_register(PENALTY_BASE, 16'hffff, 16'd0, "PENALTY[0] after the ring reset");

        // reset values from frame 1 on
        wait_period(frames[1], 5);
        wait_status(PENDING, 16'h0, 20.0, "automatic commit after the ring reset");
        second_set = random_penalty();
        write_set(16, second_set);
        commit(1'b0, 1'b0);
        while (frames[1].rows_out < frames[1].checked_rows) @(posedge clk);

        // snapshot read cut by a core reset
        bins_before_reset = 0;
        reset_done = 1'b0;
        fork
            begin
                for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
                    logic [15:0] low;
                    logic [15:0] high;
                    reg_read(HIST_BASE + 8'(2 * bin), low);
                    reg_read(HIST_BASE + 8'(2 * bin + 1), high);
                    counts[bin] = 32'({high[5:0], low});
                    if (rst_n && !reset_done) bins_before_reset = bin + 1;
                end
            end
            begin
                while (bins_before_reset < 7) @(posedge ring_clk);
                if (luma_frame != null) luma_frame.periods = luma_beat / LINE_BEATS + 2;
                fork
                    core_reset(40);
                    begin
                        // unpaired vector frame in the first cycle
                        @(posedge rst_n);
                        stray = stray_vectors(2);
                        vector_jobs.push_back(stray);
                    end
                join
                reset_done = 1'b1;
            end
        join
        for (int bin = 0; bin < bins_before_reset; bin++) begin
            if (counts[bin] != frames[0].histogram[bin]) begin
                fail($sformatf("snapshot bin %0d read before the core reset holds %0d, expected %0d", bin, counts[bin], frames[0].histogram[bin]));
            end
        end
        expect_register(STATUS, SNAP_VALID, 16'h0, "confirming read after the core reset");
        if (bins_before_reset == 0 || bins_before_reset == HISTOGRAM_BINS) fail("the core reset did not fall inside the snapshot read");

        // commit kept through the reset
        wait_status(PENDING | NEED_COMMIT, 16'h0, 100.0, "commit after the core reset");
        while (!stray.done || luma_frame != null) @(posedge clk);
        repeat (20) @(posedge clk);
        expect_flags(16'h4, 16'h0, "after the core reset and the unpaired vector frame");
        expect_register(FRAME_ROWS, 16'hffff, 16'd16, "FRAME_ROWS kept through the core reset");
        penalty_in_force = second_set;

        // A long idle, through which the output must stay quiet, then a whole frame whose
        // last rows read the far end of the last line through blocks at dx = +96 at each
        // stripe's right end.
        repeat (17000) @(posedge clk);
        frames[2] = new_frame(16);
        fill_motion(frames[2], null, 16);
        for (int edge_column = 60; edge_column < BLOCK_COLUMNS; edge_column += 60) begin
            for (int column = edge_column - 6; column <= edge_column; column++) begin
                frames[2].model.blocks[BLOCK_COLUMNS + column] = make_block(96, 2, random_between(0, 255));
            end
        end
        frames[2].evaluate();
        send(frames[2]);
        wait_outputs(frames[2]);
        check_snapshot(frames[2]);
        wait_idle();
        expect_flags(16'h4, 16'h0, "after a whole frame that follows the core reset");
    endtask

    // DR-4: gaps in the luma stream. 50 cycles before line period 2 stay within the slack
    // of every stripe. 600 cycles before period 10 go beyond the slack of stripes 1 to 3,
    // and of stripe 0 only for the candidates at (+96, +8) at its first pixels, whose
    // newest line is read about 48 beats further on than any other. 300 cycles before
    // period 14 go beyond the slack of stripe 3 only. Rows scheduled before a gap read
    // its late lines, so rows 1 to 9, and stripe 3's rows 5 to 13, are not compared.
    // Block row 1 of the vectors is also held back until the rows before row 4, its first
    // user, have left, so every stripe starts row 4 without it.
    task automatic run_gap();
        frame_job frame;
        vector_job vectors;
        int wide_gap_period = 10;
        int long_gap_period = 14;
        int late_block_row = 1;
        int first_user = 8 * late_block_row - 4;
        bring_up(16, ordinary_penalty());
        frame = new_frame(16);
        fill_motion(frame, null, 16);
        for (int block_row = 0; block_row < 2; block_row++) begin
            for (int column = 0; column < 3; column++) begin
                frame.model.blocks[block_row * BLOCK_COLUMNS + column] = make_block(96, 8, random_between(0, 255));
            end
        end
        frame.gap_before[2 * LINE_BEATS] = 50;
        frame.gap_before[wide_gap_period * LINE_BEATS] = 600;
        frame.gap_before[long_gap_period * LINE_BEATS] = 300;
        for (int row = wide_gap_period - 9; row < wide_gap_period; row++) begin
            for (int lane = 0; lane < STRIPES; lane++) frame.lane_skipped[row * STRIPES + lane] = 1'b1;
        end
        for (int row = long_gap_period - 9; row < long_gap_period; row++) frame.lane_skipped[row * STRIPES + 3] = 1'b1;
        frame.evaluate();
        luma_jobs.push_back(frame);
        vectors = vectors_of(frame);
        vectors.hold_beat = late_block_row * BLOCK_COLUMNS;
        vectors.hold_rows = first_user;
        vector_jobs.push_back(vectors);
        wait_period(frame, wide_gap_period);
        expect_flags(16'h0, 16'h0, "after a 50-cycle gap");
        wait_outputs(frame);
        wait_idle();
        expect_flags(16'h0, 16'h3333, "after the 600 and 300-cycle gaps and a late block row");
    endtask

    // DR-6 and DR-9 with the range limits, ties and output stalls, in one frame of 24 rows:
    // block columns 0 to 49 and 88 to 119 at dy = -8 and +8 on every row, 50 to 87 over a
    // flat area where costs tie, 120 to 179 at and beyond the limits, and 180 to 239 over
    // bright luma with dark means, where PENALTY[15] saturates every cost in range next to
    // out-of-range candidates. Random luma keeps neighbouring beats apart for the stalls.
    task automatic run_edges();
        frame_job frame;
        table_t penalty;
        stall_window window;
        longint row_start;
        int extreme_x[7] = '{96, -96, 97, -97, 127, -128, 0};
        int extreme_y[7] = '{8, -8, 9, -9, 127, -128, 0};

        penalty = random_penalty();
        penalty[15] = 14'h3fff;
        bring_up(24, penalty);
        frame = new_frame(24);
        fill_random(frame, 24);
        for (int y = 0; y < 24; y++) begin
            for (int x = 400; x < 700; x++) begin
                frame.model.current[y * FRAME_WIDTH + x] = 8'd90;
                frame.model.next[y * FRAME_WIDTH + x] = 8'd90;
            end
            for (int x = 1420; x < FRAME_WIDTH; x++) frame.model.current[y * FRAME_WIDTH + x] = 8'(random_between(240, 255));
        end
        for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < BLOCK_COLUMNS; column++) begin
                block_t block;
                if (column >= 50 && column < 88) begin
                    if (column % 5 == 0) block = make_block(97, 0, 90);
                    else block = make_block(random_between(-4, 4), random_between(-1, 1), 90);
                end else if (column < 120) begin
                    int dx = random_between(0, 3) == 0 ? (random_between(0, 1) == 1 ? 96 : -96) : random_between(-96, 96);
                    block = make_block(dx, (row + column) % 2 == 1 ? 8 : -8, random_between(0, 255));
                end else if (column < 180) begin
                    block = make_block(extreme_x[random_between(0, 6)], extreme_y[random_between(0, 6)], random_between(0, 255));
                end else if (column >= 220) begin
                    block = make_block(random_between(-20, 20), 9, 0);
                end else if (column % 2 == 0) begin
                    block = make_block(100, random_between(-8, 8), 0);
                end else begin
                    block = make_block(random_between(-96, 96), random_between(-8, 8), 0);
                end
                frame.model.blocks[row * BLOCK_COLUMNS + column] = block;
            end
        end
        frame.evaluate();
        send(frame);

        // output stalls
        wait_period(frame, 6);
        window = new;
        row_start = expected_rows[2].input_cycle + LATENCY;
        window.first = row_start + 200;
        window.last = window.first + 5;
        stalls.push_back(window);
        window = new;
        row_start = expected_rows[5].input_cycle + LATENCY;
        window.first = row_start + 2 * (longint'(ROW_BEATS) - 2);
        window.last = window.first + 5;
        stalls.push_back(window);
        window = new;
        row_start = expected_rows[3].input_cycle + LATENCY;
        window.first = row_start + 300;
        window.last = window.first + 79;
        window.lossy = 1'b1;
        stalls.push_back(window);

        wait_outputs(frame);
        check_snapshot(frame);
        wait_idle();
        if (lost_beats < 34 || lost_beats > 37) fail($sformatf("%0d beats were lost in an 80-cycle stall, expected 34 to 37", lost_beats));
        expect_flags(16'h1, 16'h0, "after the output stalls");
    endtask

    // Register ring and frame pairing: reads, writes, refusals and forwarding, both
    // tusers in one cycle, a vector frame with no luma frame to pair with, line and
    // row length errors, and a commit that applies a new table and clears the flags
    // at the next frame.
    task automatic run_ring();
        frame_job frames[2];
        table_t second_set;
        logic [15:0] value;
        bit replied;
        ring_flit burst[$];
        vector_job together;
        vector_job early;
        logic [15:0] foreign[6] = '{16'h0211, 16'h3f05, 16'h0000, 16'h8112, 16'hc1ff, 16'h8000};

        bring_up(16, ordinary_penalty());

        // registers before any frame
        expect_register(CONTROL, 16'h0003, 16'h0, "CONTROL when idle");
        expect_register(STATUS, 16'h0007, 16'h0, "STATUS when idle");
        for (int i = 0; i < PENALTY_ENTRIES; i++) begin
            expect_register(PENALTY_BASE + 8'(i), 16'hffff, 16'(penalty_in_force[i]), "PENALTY as written");
        end
        reg_write(FRAME_ROWS, 16'd23, DONE);
        expect_register(FRAME_ROWS, 16'hffff, 16'd16, "FRAME_ROWS with bits 2:0 written");
        reg_write(FRAME_ROWS, 16'd16, DONE);
        foreach (foreign[i]) ring_packet(foreign[i], 16'(random_word()), value, replied);
        reg_write(STATUS, 16'hffff, NOT_WRITABLE);
        reg_write(TOP_FLAGS, 16'hffff, NOT_WRITABLE);
        reg_write(STRIPE_FLAGS, 16'hffff, NOT_WRITABLE);
        reg_write(HIST_BASE + 8'd5, 16'hffff, NOT_WRITABLE);
        reg_write(8'h16, 16'hffff, NOT_WRITABLE);
        reg_write(8'h48, 16'h1234, NOT_WRITABLE);
        reg_write(8'hff, 16'h1234, NOT_WRITABLE);
        expect_register(8'h16, 16'hffff, 16'h0, "unmapped 16");
        expect_register(8'h1f, 16'hffff, 16'h0, "unmapped 1f");
        expect_register(8'h80, 16'hffff, 16'h0, "unmapped 80");
        expect_register(8'hff, 16'hffff, 16'h0, "unmapped ff");

        // back-to-back packets
        for (int i = 0; i < 6; i++) begin
            ring_flit first;
            ring_flit second;
            queue_packet(i % 2 == 1 ? foreign[i] : request(1'b0, NODE, PENALTY_BASE + 8'(i)), 16'(i), first, second);
            burst.push_back(second);
        end
        while (!burst[5].checked) @(posedge ring_clk);
        foreach (burst[i]) begin
            if (i % 2 == 0 && burst[i].seen != 16'(penalty_in_force[i])) begin
                fail($sformatf("back-to-back read of PENALTY[%0d] returned %04h", i, burst[i].seen));
            end
        end

        // length errors, tusers together
        frames[0] = new_frame(16);
        fill_motion(frames[0], null, 16);
        frames[0].wrong_tlast_period = 3;
        frames[0].vector_wrong_tlast = 100;
        frames[0].evaluate();
        second_set = random_penalty();
        frames[1] = new_frame(16);
        frames[1].set_penalty(second_set);
        fill_motion(frames[1], frames[0], 16);
        frames[1].periods = 15;
        frames[1].checked_rows = 5;
        frames[1].evaluate();
        while (!s_bvec_tready) @(posedge clk);
        together = vectors_of(frames[0]);
        together.after = null;
        luma_jobs.push_back(frames[0]);
        vector_jobs.push_back(together);
        luma_jobs.push_back(frames[1]);
        while (!together.done) @(posedge clk);
        if (together.first_cycle != frames[0].tuser_cycle) begin
            fail($sformatf("the two tusers were taken in cycles %0d and %0d, not together", frames[0].tuser_cycle, together.first_cycle));
        end

        // vector frame ahead of its luma frame
        early = stray_vectors(2);
        vector_jobs.push_back(early);
        while (!early.done) @(posedge clk);
        if (frames[1].luma_started) fail("the early vector frame was not finished before the next luma frame");
        vector_jobs.push_back(vectors_of(frames[1]));

        // refusals while a commit is pending
        wait_period(frames[0], 6);
        expect_flags(16'h4, 16'hcccc, "after the length errors and the unpaired vector frame");
        write_set(16, second_set);
        reg_write(CONTROL, COMMIT | CLEAR_FLAGS, DONE);
        expect_register(STATUS, PENDING, PENDING, "STATUS with a commit pending");
        expect_register(CONTROL, 16'h0003, 16'h0003, "CONTROL with a commit and a clear pending");
        reg_write(PENALTY_BASE + 8'd2, 16'h0055, REFUSED);
        expect_register(PENALTY_BASE + 8'd2, 16'hffff, 16'(second_set[2]), "PENALTY[2] after a refused write");
        reg_write(FRAME_ROWS, 16'd24, REFUSED);
        expect_register(FRAME_ROWS, 16'hffff, 16'd16, "FRAME_ROWS after a refused write");
        reg_write(CONTROL, COMMIT, REFUSED);

        // new table, flags cleared
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);
        wait_period(frames[1], 5);
        wait_status(PENDING, 16'h0, 20.0, "commit at the next frame");
        expect_flags(16'h0, 16'h0, "after the clearing commit");
        while (frames[1].rows_out < frames[1].checked_rows) @(posedge clk);
        forget_rows(frames[1]);
    endtask

    task automatic check_snapshot_held(frame_job frame);
        histogram_t counts;
        bit confirmed;
        wait_status(SNAP_VALID, SNAP_VALID, 400.0, $sformatf("snapshot of frame %0d", frame.id));
        read_snapshot(counts, confirmed);
        if (!confirmed) fail("SNAP_VALID fell during the read");
        compare_histogram(counts, frame.histogram, $sformatf("snapshot of frame %0d", frame.id));
    endtask

    // sets that must be told apart
    // A case proves nothing if the two sets give the same vectors, so each frame is also
    // evaluated under the set it must not run, and enough of its vectors must change.
    function automatic int vectors_changed(frame_job frame, table_t other);
        result_t results[];
        logic [13:0] kept[PENALTY_ENTRIES];
        int count = 0;
        foreach (kept[i]) kept[i] = frame.model.penalty[i];
        foreach (other[i]) frame.model.penalty[i] = other[i];
        frame.model.evaluate(results, frame.checked_rows);
        foreach (kept[i]) frame.model.penalty[i] = kept[i];
        foreach (results[i]) begin
            if (results[i].dx != frame.results[i].dx || results[i].dy != frame.results[i].dy) count++;
        end
        return count;
    endfunction

    function automatic void expect_distinct(frame_job frame, table_t other, string what);
        int changed = vectors_changed(frame, other);
        if (changed < 20 * frame.checked_rows) begin
            fail($sformatf("frame %0d: only %0d vectors change under %s, too few to tell the sets apart", frame.id, changed, what));
        end
    endfunction

    function automatic table_t reset_penalty();
        table_t penalty;
        foreach (penalty[i]) penalty[i] = 14'(4 * i);
        return penalty;
    endfunction

    // A steep table favours the candidate whose mean is nearest, a falling one the
    // farthest, so the two give many different vectors on the same frame.
    function automatic table_t steep_penalty();
        table_t penalty;
        foreach (penalty[i]) penalty[i] = 14'(random_between(150, 250) * i);
        return penalty;
    endfunction

    function automatic table_t falling_penalty();
        table_t penalty;
        foreach (penalty[i]) penalty[i] = 14'(random_between(150, 250) * (PENALTY_ENTRIES - 1 - i));
        return penalty;
    endfunction

    function automatic frame_job frame_under(int rows, table_t penalty, frame_job earlier);
        frame_job frame = new(frames_made, rows);
        frames_made++;
        frame.set_penalty(penalty);
        fill_motion(frame, earlier, rows);
        frame.evaluate();
        return frame;
    endfunction

    // Under the reset values the design counts 1,080 rows, far more than a run can take,
    // so such a frame ends in a core reset once its first row has left.
    function automatic frame_job reset_values_frame(frame_job earlier);
        frame_job frame = new(frames_made, 1080);
        frames_made++;
        fill_motion(frame, earlier, 16);
        frame.periods = 11;
        frame.checked_rows = 1;
        frame.vector_beats = 2 * BLOCK_COLUMNS;
        frame.evaluate();
        return frame;
    endfunction

    // Firmware's view of a commit: pending must stay set until the frame that applies the
    // set has reached line period 4.
    task automatic wait_applied(frame_job applying, string what);
        wait_status(PENDING | NEED_COMMIT, 16'h0, 400.0, what);
        if (applying.luma_beats_done <= 4 * longint'(LINE_BEATS)) begin
            fail($sformatf("%s: pending fell after %0d beats of frame %0d, before its line period 4", what, applying.luma_beats_done, applying.id));
        end
    endtask

    task automatic request_commit(int rows, table_t penalty, frame_job next_frame, string what);
        write_set(rows, penalty);
        reg_write(CONTROL, COMMIT, DONE);
        if (next_frame.luma_started) fail($sformatf("%s: the commit was made after frame %0d started", what, next_frame.id));
    endtask

    // After a ring reset the node reads its reset values, and their automatic commit is
    // applied at line period 4 of the next frame. Firmware writes its next set while that
    // commit is pending, which the node accepts into its working registers, and commits
    // the set once the automatic commit has been acknowledged.
    task automatic after_ring_reset(frame_job applying, int rows, table_t penalty, frame_job next_frame, string what);
        expect_register(PENALTY_BASE + 8'd7, 16'hffff, 16'd28, {"PENALTY[7] after a ring reset ", what});
        expect_register(FRAME_ROWS, 16'hffff, 16'd1080, {"FRAME_ROWS after a ring reset ", what});
        expect_register(STATUS, PENDING, PENDING, {"STATUS after a ring reset ", what});
        foreach (penalty[i]) reg_write(PENALTY_BASE + 8'(i), 16'(penalty[i]), DONE);
        reg_write(FRAME_ROWS, 16'(rows), DONE);
        reg_write(CONTROL, COMMIT, REFUSED);
        wait_applied(applying, {"automatic commit after a ring reset ", what});
        reg_write(CONTROL, COMMIT, DONE);
        if (next_frame.luma_started) fail($sformatf("commit after a ring reset %s was made after frame %0d started", what, next_frame.id));
    endtask

    task automatic ring_reset_now(int ring_cycles);
        ring_rst_n = 1'b0;
        ring_epoch++;
        repeat (ring_cycles) @(posedge ring_clk);
        ring_reset_release();
        repeat (2) @(posedge ring_clk);
    endtask

    // The set that firmware committed during a frame under the reset values is still
    // requested at the core reset that ends the frame, so the core copies it again and
    // applies it at once.
    task automatic end_in_core_reset(frame_job frame, string what);
        while (frame.rows_out < frame.checked_rows) @(posedge clk);
        core_reset(20);
        wait_status(PENDING | NEED_COMMIT, 16'h0, 100.0, what);
    endtask

    // DR-13: a ring reset while the core's commit unit (a) confirms a copy, (b) waits for
    // the next frame and (c) writes the stripes. In (a) and (b) the commit is lost and the
    // old set runs on, in (c) the written set stays. Each time the reset values follow at
    // line period 4 of the next frame, and firmware commits a set of its own once they
    // have been acknowledged.
    task automatic run_commit_states();
        frame_job frames[8];
        table_t first_set = falling_penalty();
        table_t lost_set = steep_penalty();
        table_t after_confirm = falling_penalty();
        table_t after_wait = steep_penalty();
        table_t applied_set = falling_penalty();
        table_t after_apply = steep_penalty();
        ring_flit first;
        ring_flit second;

        bring_up(16, first_set);
        frames[0] = frame_under(16, first_set, null);
        frames[1] = reset_values_frame(frames[0]);
        frames[2] = frame_under(16, after_confirm, null);
        frames[3] = reset_values_frame(frames[2]);
        frames[4] = frame_under(24, after_wait, null);
        frames[5] = frame_under(16, applied_set, null);
        frames[6] = reset_values_frame(frames[5]);
        frames[7] = frame_under(16, after_apply, null);
        expect_distinct(frames[0], lost_set, "the set lost in the confirmation");
        expect_distinct(frames[1], first_set, "the set before the ring reset");
        expect_distinct(frames[2], lost_set, "the set lost while waiting");
        expect_distinct(frames[3], after_confirm, "the set before the ring reset");
        expect_distinct(frames[5], after_wait, "the set before the cut writes");
        expect_distinct(frames[6], applied_set, "the set before the ring reset");
        send(frames[0]);
        send(frames[1]);

        // (a) ring reset in the confirmation
        wait_period(frames[0], 5);
        write_set(24, lost_set);
        queue_packet(request(1'b1, NODE, CONTROL), COMMIT, first, second);
        do begin
            @(negedge ring_clk);
            #1;
        end while (!second.checked);
        if (second.seen != 16'(DONE)) fail($sformatf("commit before the ring reset answered status %0d", second.seen));
        ring_reset_now(2);
        after_ring_reset(frames[1], 16, after_confirm, frames[2], "in the confirmation");
        end_in_core_reset(frames[1], "commit after the confirmation case");
        send(frames[2]);
        send(frames[3]);

        // (b) ring reset while the commit waits for the next frame
        wait_period(frames[2], 5);
        request_commit(16, lost_set, frames[3], "commit left waiting");
        repeat (300) @(posedge clk);
        #1;
        ring_reset_now(3);
        after_ring_reset(frames[3], 24, after_wait, frames[4], "while a commit waits");
        end_in_core_reset(frames[3], "commit after the waiting case");
        send(frames[4]);
        send(frames[5]);
        send(frames[6]);

        // (c) ring reset while the stripes are written
        wait_period(frames[4], 5);
        request_commit(16, applied_set, frames[5], "commit cut in its writes");
        while (frames[5].luma_beats_done <= 4 * longint'(LINE_BEATS)) @(posedge clk);
        repeat (7) @(posedge clk);
        #1;
        ring_reset_now(3);
        after_ring_reset(frames[6], 16, after_apply, frames[7], "while the stripes are written");
        end_in_core_reset(frames[6], "commit after the writes case");
        send(frames[7]);

        wait_outputs(frames[7]);
        check_snapshot(frames[7]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after the last set");
    endtask

    // DR-14: half of a new table is written when the core alone is reset, and the rest
    // while the automatic commit after that reset is pending. The automatic commit must
    // send the last committed set, whatever the working registers hold, and the new table
    // applies only through firmware's own commit.
    task automatic run_half_set();
        frame_job frames[3];
        table_t first_set = falling_penalty();
        table_t second_set = steep_penalty();
        table_t mixed_set;

        bring_up(24, first_set);
        foreach (mixed_set[i]) mixed_set[i] = i < 8 ? second_set[i] : first_set[i];
        frames[0] = frame_under(24, first_set, null);
        frames[1] = frame_under(24, first_set, null);
        frames[2] = frame_under(16, second_set, null);
        expect_distinct(frames[1], mixed_set, "the half-written set");
        expect_distinct(frames[1], second_set, "the set in the working registers");
        expect_distinct(frames[2], first_set, "the committed set");
        send(frames[0]);

        // half a table, then a core reset in mid-frame
        wait_period(frames[0], 4);
        for (int i = 0; i < 8; i++) reg_write(PENALTY_BASE + 8'(i), 16'(second_set[i]), DONE);
        frames[0].periods = frames[0].luma_beats_done / LINE_BEATS + 2;
        wait_period(frames[0], frames[0].periods - 1);

        // the rest while the automatic commit waits for the core
        fork
            core_reset(2000);
            begin
                wait_status(PENDING | NEED_COMMIT, PENDING | NEED_COMMIT, 10.0, "automatic commit during the core reset");
                for (int i = 8; i < PENALTY_ENTRIES; i++) reg_write(PENALTY_BASE + 8'(i), 16'(second_set[i]), DONE);
                reg_write(FRAME_ROWS, 16'd16, DONE);
                reg_write(CONTROL, COMMIT, REFUSED);
                if (rst_n !== 1'b0) fail("the writes during the automatic commit outlasted the core reset");
            end
        join
        wait_status(PENDING | NEED_COMMIT, 16'h0, 100.0, "automatic commit after the core reset");
        for (int i = 0; i < PENALTY_ENTRIES; i++) begin
            expect_register(PENALTY_BASE + 8'(i), 16'hffff, 16'(second_set[i]), "working PENALTY after the core reset");
        end
        expect_register(FRAME_ROWS, 16'hffff, 16'd16, "working FRAME_ROWS after the core reset");

        // the old set runs until firmware commits the new one
        send(frames[1]);
        send(frames[2]);
        wait_period(frames[1], 6);
        reg_write(CONTROL, COMMIT, DONE);
        wait_applied(frames[2], "commit of the whole table");
        wait_outputs(frames[2]);
        wait_idle();
    endtask

    // FRAME_ROWS raised from 16 to 136 by a commit during traffic, applied at line period
    // 4 of the next frame, whose vector frame is held back to that period as the raise
    // requires. At 136 rows the block rows run to 16, so every step of block row mod 3
    // is taken.
    task automatic run_frame_rows();
        frame_job frames[2];
        vector_job late;
        table_t penalty = ordinary_penalty();

        bring_up(16, penalty);
        frames[0] = frame_under(16, penalty, null);
        frames[1] = frame_under(136, penalty, null);
        send(frames[0]);
        wait_period(frames[0], 6);
        request_commit(136, penalty, frames[1], "commit of 136 rows");
        // one beat more, since the luma count holds the beat driven in this cycle
        late = vectors_of(frames[1]);
        late.start_beats = 4 * LINE_BEATS + 1;
        luma_jobs.push_back(frames[1]);
        vector_jobs.push_back(late);
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);
        wait_applied(frames[1], "commit of 136 rows");
        wait_outputs(frames[1]);
        check_snapshot(frames[1]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a frame of 136 rows");
    endtask

    // FRAME_ROWS raised from 24 to 32 by a commit during traffic, with the next vector
    // frame sent at once after its luma tuser. Until the raise applies at line period 4
    // the stripes keep only block rows 0 to 2, so block row 3 is dropped and output rows
    // 20 to 31, its users, must set stat_flags[1] in every stripe. Their vectors are not
    // compared, but their beats and timing are. A commit with CLEAR_FLAGS then applies at
    // line period 4 of the next frame, which is sent in the allowed order and must run
    // exact with the flags clear. The first frame has 24 rows so that every field slot
    // holds a written block row before the case, because a slot never written since
    // power-up would give the stale rows words that the write path never produces.
    task automatic run_frame_rows_early();
        frame_job frames[3];
        vector_job early;
        vector_job late;
        table_t penalty = ordinary_penalty();
        int old_rows = 24;
        int new_rows = 32;
        int dropped_block_row = old_rows / BLOCK_SIZE;
        int first_stale_row = 8 * dropped_block_row - 4;
        longint period4_beats = 4 * longint'(LINE_BEATS);

        bring_up(old_rows, penalty);
        frames[0] = frame_under(old_rows, penalty, null);
        frames[1] = frame_under(new_rows, penalty, null);
        frames[2] = frame_under(new_rows, penalty, frames[1]);
        for (int row = first_stale_row; row < new_rows; row++) begin
            for (int lane = 0; lane < STRIPES; lane++) frames[1].lane_skipped[row * STRIPES + lane] = 1'b1;
        end
        send(frames[0]);
        wait_period(frames[0], 6);
        request_commit(new_rows, penalty, frames[1], "commit of 32 rows");
        early = vectors_of(frames[1]);
        luma_jobs.push_back(frames[1]);
        vector_jobs.push_back(early);

        // The luma count already holds the beat driven in the same cycle, so one beat more
        // keeps the vector tuser off the last beat of line period 3.
        late = vectors_of(frames[2]);
        late.start_beats = 4 * LINE_BEATS + 1;
        luma_jobs.push_back(frames[2]);
        vector_jobs.push_back(late);

        // whole vector frame ahead of line period 4
        while (!early.done) @(posedge clk);
        if (early.first_cycle <= frames[1].tuser_cycle || frames[1].luma_beats_done >= period4_beats) begin
            fail($sformatf("the early vector frame ran from cycle %0d to %0d of its luma frame, not within line periods 0 to 3",
                           early.first_cycle - frames[1].tuser_cycle, cycle - frames[1].tuser_cycle));
        end
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);
        expect_flags(16'h0, 16'h0, "after the frame of 24 rows");
        wait_applied(frames[1], "commit of 32 rows");

        // flags from the first row that needs the dropped block row
        while (frames[1].rows_out < first_stale_row - 1) @(posedge clk);
        expect_flags(16'h0, 16'h0, $sformatf("with rows 0 to %0d of the raised frame out", first_stale_row - 2));
        while (frames[1].rows_out < first_stale_row + 1) @(posedge clk);
        expect_flags(16'h0, 16'h2222, $sformatf("once row %0d has started without block row %0d", first_stale_row, dropped_block_row));

        // flag clear at the next frame
        reg_write(CONTROL, COMMIT | CLEAR_FLAGS, DONE);
        wait_outputs(frames[1]);
        if (frames[1].rows_out != new_rows) fail($sformatf("%0d rows of the raised frame left, expected %0d", frames[1].rows_out, new_rows));
        expect_flags(16'h0, 16'h2222, "after the raised frame, with the clearing commit waiting");
        expect_register(STATUS, PENDING, PENDING, "STATUS with the clearing commit waiting");
        if (frames[2].luma_beats_done >= period4_beats) fail("the flags were read after the clearing commit could apply");
        wait_status(SNAP_VALID, SNAP_VALID, 400.0, "snapshot of the raised frame");
        acknowledge_snapshot();
        wait_applied(frames[2], "clearing commit");
        if (!late.started || late.first_cycle - frames[2].tuser_cycle < period4_beats) begin
            fail($sformatf("the vector frame sent in order started in cycle %0d of its luma frame, before line period 4",
                           late.first_cycle - frames[2].tuser_cycle));
        end
        expect_flags(16'h0, 16'h0, "after the clearing commit");

        wait_outputs(frames[2]);
        check_snapshot(frames[2]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a frame of 32 rows in order");
    endtask

    // scan_en raised in mid-frame with both clocks running, then both resets under it.
    // Outputs out of reset are not specified while scan_en is high, those in reset are.
    // After the resets, released with scan_en low, the block must start as from power-up.
    task automatic run_scan_pause();
        frame_job frames[2];
        table_t second_set = random_penalty();

        bring_up(16, ordinary_penalty());
        frames[0] = frame_under(16, ordinary_penalty(), null);
        frames[1] = frame_under(16, second_set, null);
        send(frames[0]);
        wait_period(frames[0], 12);

        // shift enable in mid-frame, with both resets
        // The resets fall with scan_en, since registers that shift with their reset
        // released hold values that the specification leaves open, and that an RTL
        // partition beside a gate-level one would take as inputs.
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_epoch++;
        scan_en = 1'b1;
        test_mode = 1'b1;
        abandon_traffic();
        frames[0].periods = luma_beat / LINE_BEATS + 2;
        repeat (64) @(posedge clk);
        #1;

        // outputs held by both resets
        repeat (120) begin
            @(negedge clk);
            if (s_luma_tready !== 1'b0 || s_bvec_tready !== 1'b0) fail("a tready is not low in reset under scan_en");
            if (m_vout_tvalid !== 1'b0 || m_vout_tuser !== 1'b0 || m_vout_tlast !== 1'b0 || m_vout_tdata !== 64'h0) begin
                fail($sformatf("m_vout is not idle in reset under scan_en: valid %b user %b last %b data %h",
                               m_vout_tvalid, m_vout_tuser, m_vout_tlast, m_vout_tdata));
            end
            if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0) begin
                fail($sformatf("ring_out is not idle in reset under scan_en: valid %b data %h", ring_out_valid, ring_out_data));
            end
        end
        scan_en = 1'b0;
        repeat (2) @(posedge clk);
        test_mode = 1'b0;

        // start as from power-up
        repeat (4) @(posedge ring_clk);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        ring_reset_release();
        repeat (2) @(posedge ring_clk);
        expect_register(PENALTY_BASE + 8'd9, 16'hffff, 16'd36, "PENALTY[9] after scan");
        expect_register(FRAME_ROWS, 16'hffff, 16'd1080, "FRAME_ROWS after scan");
        wait_status(PENDING | NEED_COMMIT, 16'h0, 50.0, "automatic commit after scan");
        expect_flags(16'h0, 16'h0, "after scan");
        write_set(16, second_set);
        commit(1'b0, 1'b1);
        send(frames[1]);
        wait_outputs(frames[1]);
        check_snapshot(frames[1]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a frame that follows scan");
    endtask

    // frames cut short or running long
    localparam logic [15:0] DISCARDED = 16'h0004;
    localparam logic [15:0] LENGTH_ERRORS = 16'h4444;
    localparam logic [15:0] VECTOR_UNDERRUNS = 16'h2222;
    localparam logic [15:0] STRIPE3_LUMA_UNDERRUN = 16'h1000;

    bit luma_ready_required = 1'b0;

    always @(negedge clk) begin
        if (luma_ready_required && s_luma_tready !== 1'b1) fail("s_luma_tready is low while the core is out of reset");
    end

    // Stripe 3's lane of a row that started before the cut took the end of its newest line
    // is not compared.
    function automatic void plan_cut(frame_job frame, int beats);
        int open_row = row_open_at_cut(beats, frame.rows);
        frame.cut_beats = beats;
        if (open_row >= 0) frame.lane_skipped[open_row * STRIPES + STRIPES - 1] = 1'b1;
    endfunction

    task automatic expect_back_to_back(frame_job ended, frame_job next, string what);
        while (!next.luma_started) @(posedge clk);
        if (next.tuser_cycle != ended.last_beat_cycle + 1) begin
            fail($sformatf("%s: the tuser of frame %0d came %0d cycles after the last beat of frame %0d, not in the next cycle",
                           what, next.id, next.tuser_cycle - ended.last_beat_cycle, ended.id));
        end
    endtask

    task automatic expect_cut(frame_job frame, frame_job next, string what);
        int planned;
        expect_back_to_back(frame, next, what);
        planned = rows_sent_at_cut(frame.luma_beats_done, frame.rows);
        if (frame.cut_cycle != next.tuser_cycle) fail($sformatf("%s: frame %0d was not cut short by the tuser of frame %0d", what, frame.id, next.id));
        if (frame.rows_started != planned) begin
            fail($sformatf("%s: %0d rows of frame %0d remain to be sent, expected %0d", what, frame.rows_started, frame.id, planned));
        end
    endtask

    task automatic expect_flags_except(logic [15:0] top, logic [15:0] stripes, logic [15:0] open, string what);
        expect_register(TOP_FLAGS, 16'h0007, top, {what, ", TOP_FLAGS"});
        expect_register(STRIPE_FLAGS, ~open, stripes, {what, ", STRIPE_FLAGS"});
    endtask

    // flags set in the core read as set two to three ring cycles later
    task automatic expect_flags_soon(logic [15:0] top, logic [15:0] stripes, string what);
        repeat (4) @(posedge ring_clk);
        expect_flags(top, stripes, what);
    endtask

    // Firmware commits the set in force again, with a flag clear, for line period 4 of the next frame.
    task automatic clear_flags_next_frame(frame_job next_frame, string what);
        reg_write(CONTROL, COMMIT | CLEAR_FLAGS, DONE);
        if (next_frame.luma_started) fail($sformatf("%s: the commit was made after frame %0d started", what, next_frame.id));
    endtask

    // The snapshot of a frame whose vectors are not specified is released unread.
    task automatic release_snapshot(frame_job frame);
        wait_status(SNAP_VALID, SNAP_VALID, 400.0, $sformatf("snapshot of frame %0d", frame.id));
        acknowledge_snapshot();
    endtask

    // A 16-row frame of the source while the stripes count 1,080 rows, so the next tuser
    // cuts it short. Its rows 12 on also read block row 2, which never comes.
    function automatic frame_job reset_values_source_frame(frame_job earlier);
        frame_job frame = new(frames_made, 1080);
        frames_made++;
        fill_motion(frame, earlier, 16);
        frame.periods = 16 + FRAME_N_LAG;
        frame.checked_rows = first_user_row(2, 1080);
        frame.vector_beats = 2 * BLOCK_COLUMNS;
        frame.evaluate();
        return frame;
    endfunction

    // Configuration writes during the automatic commit after a ring reset are accepted,
    // and firmware's COMMIT is refused until that commit has been acknowledged.
    task automatic write_set_while_automatic(int rows, table_t penalty, string what);
        expect_register(FRAME_ROWS, 16'hffff, 16'd1080, {"FRAME_ROWS after a ring reset ", what});
        expect_register(STATUS, PENDING, PENDING, {"STATUS after a ring reset ", what});
        foreach (penalty[i]) reg_write(PENALTY_BASE + 8'(i), 16'(penalty[i]), DONE);
        reg_write(FRAME_ROWS, 16'(rows), DONE);
        reg_write(CONTROL, COMMIT, REFUSED);
    endtask

    // Start of a frame's last row, for a frame whose beats ran back to back. With the next
    // tuser straight after its last beat, that is beat 931 of the next frame's line period 0.
    function automatic longint last_row_start(frame_job frame);
        return frame.tuser_cycle + longint'(frame.rows - 1) * LINE_BEATS + ROW_START_DELAY;
    endfunction

    // DR-15: frames cut short by the next tuser at beat 300 of line period 0, before the last
    // row of the whole frame ahead of it has started, and at beat 500 of line period 1, while
    // that row is in progress; then in line period 2, at beat 927 of line period 12, where
    // row 3 starts exactly at T + 4 and is sent, and at beat 926 of the last line period,
    // where row 14 would start at T + 5 and is dropped. Each tuser comes in the cycle after
    // the last beat sent. The two cuts in line periods 0 and 1 send no row, while the whole
    // frame ahead of each sends every row exact and takes a snapshot of its own counts. At
    // the cut in line period 2 the vector frame waits at block row 1, whose beats then arrive
    // from the cycle of the tuser on. A clearing commit applied at line period 4 of each
    // frame after a cut shows that every cut sets stat_flags[2]. The snapshot of the whole
    // frame ahead of the cut in line period 2 is held through two cuts, and the whole frame
    // after the cuts must run exact with a snapshot of its own counts.
    task automatic run_frame_cut();
        frame_job leading[4];
        frame_job frames[5];
        vector_job partial;
        table_t penalty = ordinary_penalty();

        bring_up(16, penalty);
        luma_ready_required = 1'b1;
        leading[0] = frame_under(16, penalty, null);
        for (int i = 1; i < 4; i++) leading[i] = frame_under(16, penalty, leading[i - 1]);
        plan_cut(leading[1], 300);
        plan_cut(leading[3], LINE_BEATS + 500);
        frames[0] = frame_under(16, penalty, null);
        for (int i = 1; i < 5; i++) frames[i] = frame_under(16, penalty, frames[i - 1]);
        plan_cut(frames[1], 2 * LINE_BEATS + 300);
        plan_cut(frames[2], 12 * LINE_BEATS + CUT_LATE_BEAT);
        plan_cut(frames[3], 23 * LINE_BEATS + CUT_LATE_BEAT - 1);
        foreach (leading[i]) send(leading[i]);
        send(frames[0]);
        luma_jobs.push_back(frames[1]);
        partial = vectors_of(frames[1]);
        partial.hold_beat = BLOCK_COLUMNS;
        partial.hold_to_luma_end = 1'b1;
        vector_jobs.push_back(partial);
        for (int i = 2; i < 5; i++) send(frames[i]);

        // cut in line period 0, ahead of the whole frame's last row
        wait_period(leading[0], 20);
        expect_flags(16'h0, 16'h0, "before the cut in line period 0");
        while (!leading[1].luma_started) @(posedge clk);
        clear_flags_next_frame(leading[2], "clearing commit before the cut in line period 0");
        expect_cut(leading[1], leading[2], "cut in line period 0");
        if (last_row_start(leading[0]) <= leading[1].cut_cycle + CUT_START_MARGIN) begin
            fail($sformatf("the last row of frame %0d starts %0d cycles after the cut in line period 0, by T + 4",
                           leading[0].id, last_row_start(leading[0]) - leading[1].cut_cycle));
        end
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the cut in line period 0");
        wait_outputs(leading[0]);
        expect_flags(16'h0, LENGTH_ERRORS, "after the last row of the whole frame ahead of the cut in line period 0");
        check_snapshot(leading[0]);
        wait_applied(leading[2], "clearing commit after the cut in line period 0");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the cut in line period 0");

        // cut in line period 1, during the whole frame's last row
        while (!leading[3].luma_started) @(posedge clk);
        clear_flags_next_frame(frames[0], "clearing commit before the cut in line period 1");
        expect_cut(leading[3], frames[0], "cut in line period 1");
        if (leading[3].cut_cycle < last_row_start(leading[2])
            || leading[3].cut_cycle > last_row_start(leading[2]) + ROW_BUSY_CYCLES) begin
            fail($sformatf("the last row of frame %0d was not in progress at the cut in line period 1", leading[2].id));
        end
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the cut in line period 1");
        wait_outputs(leading[2]);
        expect_flags(16'h0, LENGTH_ERRORS, "after the last row of the whole frame ahead of the cut in line period 1");
        check_snapshot(leading[2]);
        wait_applied(frames[0], "clearing commit after the cut in line period 1");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the cut in line period 1");

        // cut in line period 2
        while (!frames[1].luma_started) @(posedge clk);
        clear_flags_next_frame(frames[2], "clearing commit before the cut in line period 2");
        expect_cut(frames[1], frames[2], "cut in line period 2");
        if (partial.resumed_cycle != frames[2].tuser_cycle) begin
            fail($sformatf("block row 1 of the vector frame cut in line period 2 resumed %0d cycles after the tuser",
                           partial.resumed_cycle - frames[2].tuser_cycle));
        end
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the cut in line period 2");
        wait_applied(frames[2], "clearing commit after the cut in line period 2");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the cut in line period 2");

        // cut late in line period 12
        clear_flags_next_frame(frames[3], "clearing commit before the cut in line period 12");
        expect_cut(frames[2], frames[3], "cut in line period 12");
        repeat (4) @(posedge ring_clk);
        expect_flags_except(16'h0, LENGTH_ERRORS, STRIPE3_LUMA_UNDERRUN, "after the cut in line period 12");

        // snapshot held through both cuts
        wait_outputs(frames[2]);
        check_snapshot_held(frames[0]);
        acknowledge_snapshot();
        wait_applied(frames[3], "clearing commit after the cut in line period 12");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the cut in line period 12");

        // cut in the last line period
        clear_flags_next_frame(frames[4], "clearing commit before the cut in the last line period");
        expect_cut(frames[3], frames[4], "cut in the last line period");
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the cut in the last line period");
        wait_outputs(frames[3]);
        expect_register(STATUS, SNAP_VALID, 16'h0, "STATUS once the rows of a frame cut short have left");
        wait_applied(frames[4], "clearing commit after the cut in the last line period");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the cut in the last line period");

        wait_outputs(frames[4]);
        check_snapshot(frames[4]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a whole frame that follows the cuts");
        luma_ready_required = 1'b0;
    endtask

    // DR-15: a frame running long by 300 beats, part of a line, and the next by a whole
    // line period with its tlast, each followed at once by the next tuser. The beats must
    // be dropped with stat_flags[2], which a clearing commit resets at line period 4 of the
    // next frame, and every frame must run exact with a snapshot of its own counts.
    task automatic run_frame_long();
        frame_job frames[3];
        table_t penalty = ordinary_penalty();

        bring_up(16, penalty);
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, penalty, null);
        frames[1] = frame_under(16, penalty, frames[0]);
        frames[2] = frame_under(16, penalty, frames[1]);
        frames[0].extra_beats = 300;
        frames[1].extra_beats = LINE_BEATS;
        foreach (frames[i]) send(frames[i]);

        for (int i = 0; i < 2; i++) begin
            string what;
            what = $sformatf("frame %0d running %0d beats long", frames[i].id, frames[i].extra_beats);
            wait_period(frames[i], 5);
            expect_flags(16'h0, 16'h0, {what, ", before its end"});
            clear_flags_next_frame(frames[i + 1], what);
            expect_back_to_back(frames[i], frames[i + 1], what);
            if (frames[i].luma_beats_done != longint'(frames[i].beats_to_send())) fail($sformatf("%s: not every beat was sent", what));
            expect_flags_soon(16'h0, LENGTH_ERRORS, {what, ", after the beats past its end"});
            wait_outputs(frames[i]);
            check_snapshot(frames[i]);
            wait_applied(frames[i + 1], {"clearing commit after the ", what});
            expect_flags(16'h0, 16'h0, {"after the clearing commit that follows the ", what});
        end

        wait_outputs(frames[2]);
        check_snapshot(frames[2]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a whole frame that follows the frames running long");
        luma_ready_required = 1'b0;
    endtask

    // The design's assertions check the line schedule, so a run that relies on them must
    // have them on.
    task automatic require_assertions();
        bit active = 1'b0;
        assert (1'b1) active = 1'b1;
        if (!active) fail("the simulator runs without assertions, so the design's own checks cannot act");
    endtask

    // A cut at beat 500 of line period 12, between beats 1 and 926 of a line period from 9
    // to R - 1. The schedule drops the rows of the frame that have not started while the
    // next frame pushes its own, and must never overflow. Rows 0 to 2 are sent, and the
    // next frame must run exact with a snapshot of its own counts.
    task automatic run_cut_mid_frame();
        frame_job frames[2];
        table_t penalty = ordinary_penalty();

        bring_up(16, penalty);
        require_assertions();
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, penalty, null);
        frames[1] = frame_under(16, penalty, frames[0]);
        plan_cut(frames[0], 12 * LINE_BEATS + 500);
        send(frames[0]);
        send(frames[1]);

        expect_cut(frames[0], frames[1], "cut at beat 500 of line period 12");
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the cut at beat 500 of line period 12");
        wait_outputs(frames[0]);
        if (frames[0].rows_out != 3) fail($sformatf("%0d rows of the frame cut in line period 12 were sent, expected 3", frames[0].rows_out));
        wait_outputs(frames[1]);
        check_snapshot(frames[1]);
        wait_idle();
        expect_flags(16'h0, LENGTH_ERRORS, "after the frame that follows the cut in line period 12");
        luma_ready_required = 1'b0;
    endtask

    // Random luma of its own in every frame, and half of the blocks at dy = -8, whose
    // windows take in the oldest line that a row reads (row y - 9).
    function automatic frame_job frame_reading_oldest_line(int rows, table_t penalty);
        frame_job frame = new(frames_made, rows);
        frames_made++;
        frame.set_penalty(penalty);
        fill_random(frame, rows);
        foreach (frame.model.blocks[i]) begin
            int dy = random_between(0, 1) == 1 ? -RANGE_Y : random_between(-RANGE_Y + 1, RANGE_Y);
            frame.model.blocks[i] = make_block(random_between(-40, 40), dy, random_between(0, 255));
        end
        frame.evaluate();
        return frame;
    endfunction

    // The vector frame starts 2,500 cycles after its luma tuser.
    function automatic void send_vectors_late(frame_job frame);
        vector_job late = vectors_of(frame);
        late.start_beats = 2500;
        luma_jobs.push_back(frame);
        vector_jobs.push_back(late);
    endfunction

    // Rows in progress at a cut read the lines of their own frame to the end. Three tusers
    // come while a row y is in progress whose oldest line, row y - 9, came 20 line periods
    // before the next frame's line period 0 when the cut period is counted: at beat 1 of
    // line period 1 after a whole frame (its row 23), at beat 1 of line period 28 (row 18)
    // and at beat 100 of line period 21 (row 11). Each of these rows started 30, 30 or 129
    // cycles before its tuser and must be sent whole with the model's vectors. R = 24 is the
    // least frame height at which a row in progress in mid-frame has its oldest line inside
    // the frame. Every frame after a cut starts its vector frame 2,500 cycles after its
    // tuser, and the last frame runs whole.
    task automatic run_cut_rows_in_progress();
        frame_job frames[5];
        table_t penalty = ordinary_penalty();
        int rows = 24;

        bring_up(rows, penalty);
        luma_ready_required = 1'b1;
        foreach (frames[i]) frames[i] = frame_reading_oldest_line(rows, penalty);
        plan_cut(frames[1], LINE_BEATS + 1);
        plan_cut(frames[2], (rows + 4) * LINE_BEATS + 1);
        plan_cut(frames[3], 21 * LINE_BEATS + 100);
        send(frames[0]);
        send(frames[1]);
        for (int i = 2; i < 5; i++) send_vectors_late(frames[i]);

        // last row of a whole frame
        expect_cut(frames[1], frames[2], "cut at beat 1 of line period 1");
        if (frames[1].cut_cycle - last_row_start(frames[0]) != 30) begin
            fail($sformatf("the last row of frame %0d started %0d cycles before the cut at beat 1 of line period 1, expected 30",
                           frames[0].id, frames[1].cut_cycle - last_row_start(frames[0])));
        end
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);

        // row in progress in the last line periods
        expect_cut(frames[2], frames[3], "cut at beat 1 of line period 28");
        wait_outputs(frames[2]);
        if (frames[2].rows_out != 19) fail($sformatf("%0d rows of the frame cut in line period 28 were sent, expected 19", frames[2].rows_out));

        // row in progress in mid-frame
        expect_cut(frames[3], frames[4], "cut at beat 100 of line period 21");
        wait_outputs(frames[3]);
        if (frames[3].rows_out != 12) fail($sformatf("%0d rows of the frame cut in line period 21 were sent, expected 12", frames[3].rows_out));

        wait_outputs(frames[4]);
        check_snapshot(frames[4]);
        wait_idle();
        expect_flags(16'h0, LENGTH_ERRORS, "after the cuts with rows in progress");
        luma_ready_required = 1'b0;
    endtask

    // A frame without vectors cut at beat 500, before its row 0 would start, while the last
    // row of the whole frame ahead of it has still to start. The next frame's vector frame
    // starts in the cycle after its tuser. Every row that starts has its block rows, so the
    // stripes must set the length error alone, after the whole frame's last row and after
    // the next frame's rows.
    task automatic run_cut_without_vectors();
        frame_job frames[3];
        vector_job next_vectors;
        table_t penalty = ordinary_penalty();

        bring_up(16, penalty);
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, penalty, null);
        frames[1] = frame_under(16, penalty, frames[0]);
        frames[2] = frame_under(16, penalty, frames[1]);
        plan_cut(frames[1], 500);
        send(frames[0]);
        luma_jobs.push_back(frames[1]);
        luma_jobs.push_back(frames[2]);
        next_vectors = vectors_of(frames[2]);
        vector_jobs.push_back(next_vectors);

        expect_cut(frames[1], frames[2], "frame without vectors cut at beat 500");
        if (last_row_start(frames[0]) <= frames[1].cut_cycle + CUT_START_MARGIN) begin
            fail($sformatf("the last row of frame %0d starts %0d cycles after the cut, by T + 4",
                           frames[0].id, last_row_start(frames[0]) - frames[1].cut_cycle));
        end
        wait_outputs(frames[0]);
        expect_flags_soon(16'h0, LENGTH_ERRORS, "after the last row of the whole frame ahead of a frame without vectors");
        check_snapshot(frames[0]);
        if (next_vectors.first_cycle != frames[2].tuser_cycle + 1) begin
            fail($sformatf("the vector frame after the frame without vectors started %0d cycles after its luma tuser, not in the next cycle",
                           next_vectors.first_cycle - frames[2].tuser_cycle));
        end
        wait_outputs(frames[2]);
        check_snapshot(frames[2]);
        wait_idle();
        expect_flags(16'h0, LENGTH_ERRORS, "after the frame that follows a frame without vectors");
        luma_ready_required = 1'b0;
    endtask

    // DR-16: a vector frame cut short after block row 0 by a vector tuser, whose frame is
    // discarded; a vector frame held at block row 1 until the next luma tuser, so that its
    // later beats arrive from the cycle of that tuser on and are dropped; and a luma frame
    // whose vector frame never comes. Rows that read a missing block row are not compared.
    // A clearing commit at line period 4 of each frame shows the flags of each case alone,
    // and the last frame must pair with its own vector frame and run exact.
    task automatic run_vector_cut();
        frame_job frames[4];
        vector_job cut;
        vector_job restarted;
        vector_job held;
        table_t penalty = ordinary_penalty();
        int first_stale_row = first_user_row(1, 16);

        bring_up(16, penalty);
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, penalty, null);
        for (int i = 1; i < 4; i++) frames[i] = frame_under(16, penalty, frames[i - 1]);
        frames[0].checked_rows = first_stale_row;
        frames[1].checked_rows = first_stale_row;
        frames[2].checked_rows = 0;
        foreach (frames[i]) luma_jobs.push_back(frames[i]);
        cut = vectors_of(frames[0]);
        cut.beats = BLOCK_COLUMNS;
        vector_jobs.push_back(cut);
        restarted = stray_vectors(2);
        vector_jobs.push_back(restarted);
        held = vectors_of(frames[1]);
        held.hold_beat = BLOCK_COLUMNS;
        held.hold_to_luma_end = 1'b1;
        vector_jobs.push_back(held);
        vector_jobs.push_back(vectors_of(frames[3]));

        // vector frame cut by a vector tuser
        wait_period(frames[0], 5);
        if (!restarted.done) fail("the vector frame sent after block row 0 was not drained at once");
        expect_flags(DISCARDED, 16'h0, "after a vector tuser cut the vector frame short");
        clear_flags_next_frame(frames[1], "clearing commit after the vector tuser");
        while (frames[0].rows_out <= first_stale_row) @(posedge clk);
        expect_flags(DISCARDED, VECTOR_UNDERRUNS, $sformatf("once row %0d started without block row 1", first_stale_row));
        wait_outputs(frames[0]);
        release_snapshot(frames[0]);

        // vector frame cut by the next luma tuser
        wait_applied(frames[1], "clearing commit after the vector tuser");
        expect_flags(16'h0, 16'h0, "after the clearing commit that follows the vector tuser");
        clear_flags_next_frame(frames[2], "clearing commit for the vector frame cut by a luma tuser");
        while (frames[1].rows_out <= first_stale_row) @(posedge clk);
        expect_flags(16'h0, VECTOR_UNDERRUNS, $sformatf("once row %0d started before the next luma tuser", first_stale_row));
        expect_back_to_back(frames[1], frames[2], "vector frame cut by a luma tuser");
        if (held.resumed_cycle != frames[2].tuser_cycle) begin
            fail($sformatf("block row 1 of the held vector frame resumed %0d cycles after the luma tuser",
                           held.resumed_cycle - frames[2].tuser_cycle));
        end
        wait_outputs(frames[1]);
        release_snapshot(frames[1]);

        // luma frame without vectors
        wait_applied(frames[2], "clearing commit for the vector frame cut by a luma tuser");
        expect_flags(16'h0, 16'h0, "after the late beats of a vector frame cut by a luma tuser");
        clear_flags_next_frame(frames[3], "clearing commit for the frame without vectors");
        while (frames[2].rows_out < 1) @(posedge clk);
        expect_flags(16'h0, VECTOR_UNDERRUNS, "once row 0 of a frame without vectors started");
        expect_back_to_back(frames[2], frames[3], "frame without vectors");
        wait_outputs(frames[2]);
        release_snapshot(frames[2]);

        wait_applied(frames[3], "clearing commit for the frame after the one without vectors");
        expect_flags(16'h0, 16'h0, "with the frame after the one without vectors in line period 4");
        wait_outputs(frames[3]);
        check_snapshot(frames[3]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after a frame with its own vector frame");
        luma_ready_required = 1'b0;
    endtask

    // DR-17: a ring reset in mid-frame while FRAME_ROWS is 16. The stripes count 1,080 rows
    // from line period 4 of the next frame, so the next tuser cuts each 16-row frame of the
    // source short. Firmware writes its set while the automatic commit is pending, commits
    // it with a flag clear one frame later, and the frame that applies it must run exact.
    // The ready model is off, since FRAME_ROWS changes while frames run.
    task automatic run_ring_reset();
        frame_job frames[4];
        vector_job raised;
        table_t first_set = falling_penalty();
        table_t second_set = steep_penalty();

        bring_up(16, first_set);
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, first_set, null);
        frames[1] = reset_values_source_frame(frames[0]);
        frames[2] = reset_values_source_frame(frames[1]);
        frames[3] = frame_under(16, second_set, null);
        expect_distinct(frames[1], first_set, "the set before the ring reset");
        expect_distinct(frames[3], reset_penalty(), "the reset values");
        send(frames[0]);
        luma_jobs.push_back(frames[1]);
        raised = vectors_of(frames[1]);
        raised.start_beats = 4 * LINE_BEATS + 1;
        vector_jobs.push_back(raised);
        send(frames[2]);
        send(frames[3]);

        // ring reset in mid-frame
        wait_period(frames[0], 6);
        @(posedge clk);
        #1;
        ring_reset_now(3);
        write_set_while_automatic(16, second_set, "in mid-frame");
        wait_applied(frames[1], "automatic commit after the ring reset");
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);

        // 16-row frames cut short
        expect_cut(frames[1], frames[2], "first frame under the reset values");
        wait_outputs(frames[1]);
        expect_flags_soon(16'h0, LENGTH_ERRORS | VECTOR_UNDERRUNS, "after the first frame under the reset values");
        expect_register(STATUS, SNAP_VALID, 16'h0, "STATUS once the rows of the first frame under the reset values have left");
        wait_period(frames[2], 5);
        reg_write(CONTROL, COMMIT | CLEAR_FLAGS, DONE);
        expect_cut(frames[2], frames[3], "second frame under the reset values");
        wait_outputs(frames[2]);
        expect_register(STATUS, SNAP_VALID | PENDING, PENDING, "STATUS once the rows of the second frame under the reset values have left");

        // firmware's set
        wait_applied(frames[3], "firmware's commit after the ring reset");
        expect_flags(16'h0, 16'h0, "after firmware's clearing commit");
        wait_outputs(frames[3]);
        check_snapshot(frames[3]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after the frame under firmware's set");
        luma_ready_required = 1'b0;
    endtask

    // DR-17: a ring reset in line period 1 of the frame for which a confirmed commit waits.
    // That frame must run whole and exact under the set before the commit. The reset values
    // follow at line period 4 of the frame after it, which the stripes then count as 1,080
    // rows, so the next tuser cuts it short, and firmware's next set applies one frame later.
    // The ready model is off, since FRAME_ROWS changes while frames run.
    task automatic run_ring_commit();
        frame_job frames[4];
        vector_job raised;
        table_t first_set = falling_penalty();
        table_t dropped_set = steep_penalty();
        table_t last_set = steep_penalty();

        bring_up(16, first_set);
        luma_ready_required = 1'b1;
        frames[0] = frame_under(16, first_set, null);
        frames[1] = frame_under(16, first_set, frames[0]);
        frames[2] = reset_values_source_frame(frames[1]);
        frames[3] = frame_under(16, last_set, null);
        expect_distinct(frames[1], dropped_set, "the set dropped by the ring reset");
        expect_distinct(frames[1], reset_penalty(), "the reset values");
        expect_distinct(frames[2], first_set, "the set before the ring reset");
        expect_distinct(frames[3], reset_penalty(), "the reset values");
        send(frames[0]);
        send(frames[1]);
        luma_jobs.push_back(frames[2]);
        raised = vectors_of(frames[2]);
        raised.start_beats = 4 * LINE_BEATS + 1;
        vector_jobs.push_back(raised);
        send(frames[3]);

        // commit confirmed for the next frame
        wait_period(frames[0], 6);
        request_commit(16, dropped_set, frames[1], "commit left waiting");

        // ring reset while it waits
        wait_period(frames[1], 1);
        repeat (300) @(posedge clk);
        #1;
        ring_reset_now(3);
        if (frames[1].luma_beats_done >= 4 * longint'(LINE_BEATS)) fail("the ring reset ended after line period 4 of the frame the commit waited for");
        write_set_while_automatic(16, last_set, "while a commit waits");
        wait_outputs(frames[0]);
        check_snapshot(frames[0]);
        wait_period(frames[1], 5);
        expect_register(STATUS, PENDING, PENDING, "STATUS after line period 4 of the frame under the old set");
        wait_outputs(frames[1]);
        check_snapshot(frames[1]);

        // reset values from line period 4 of the frame after
        wait_applied(frames[2], "automatic commit after the ring reset");
        reg_write(CONTROL, COMMIT | CLEAR_FLAGS, DONE);
        expect_cut(frames[2], frames[3], "frame under the reset values");
        wait_outputs(frames[2]);
        expect_flags_soon(16'h0, LENGTH_ERRORS | VECTOR_UNDERRUNS, "after the frame under the reset values");
        expect_register(STATUS, SNAP_VALID | PENDING, PENDING, "STATUS once the rows of the frame under the reset values have left");

        // firmware's set
        wait_applied(frames[3], "firmware's commit after the ring reset");
        expect_flags(16'h0, 16'h0, "after firmware's clearing commit");
        wait_outputs(frames[3]);
        check_snapshot(frames[3]);
        wait_idle();
        expect_flags(16'h0, 16'h0, "after the frame under firmware's set");
        luma_ready_required = 1'b0;
    endtask

    // watchdog
    initial begin
        int limit_us = 1500;
        if ($test$plusargs("test=dr13") || $test$plusargs("test=frame_rows") || $test$plusargs("test=dr3")
            || $test$plusargs("test=dr4") || $test$plusargs("test=dr14")) limit_us = 2500;
        repeat (limit_us) #1us;
        fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
        finish_run();
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose");
        clear_ready_model(0);
        ready_model_on = test_name inside {"workload", "dr1_banks", "dr2_vectors", "dr4_gap", "edges", "ring", "scan_pause"};
        // The sign-off command takes twelve runs at most, so the cases of DR-15 to DR-18 follow
        // runs of the same stream or path, each from a reset of its own. Each case runs in a
        // fork of its own, which the simulator compiles as a separate function. Inlined into
        // this block, all cases made one function that took 15 minutes to compile.
        case (test_name)
            "workload":    fork run_workload(); join
            "dr1_banks":   begin
                fork run_banks(); join
                fork run_cut_rows_in_progress(); join
            end
            "dr2_vectors": begin
                fork run_vectors(); join
                fork run_vector_cut(); join
            end
            "dr3_resets":  begin
                fork run_resets(); join
                fork run_ring_commit(); join
            end
            "dr4_gap":     begin
                fork run_gap(); join
                fork run_frame_cut(); join
                fork run_frame_long(); join
                fork run_cut_mid_frame(); join
            end
            "edges":       fork run_edges(); join
            "ring":        begin
                fork run_ring(); join
                fork run_cut_without_vectors(); join
            end
            "dr13_commit_states": fork run_commit_states(); join
            "dr14_half_set":      begin
                fork run_half_set(); join
                fork run_ring_reset(); join
            end
            "frame_rows":         fork run_frame_rows(); join
            "frame_rows_early":   fork run_frame_rows_early(); join
            "scan_pause":         fork run_scan_pause(); join
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        if (expected_rows.size() != 0) fail($sformatf("%0d output rows never left", expected_rows.size()));
        finish_run();
    end

endmodule
