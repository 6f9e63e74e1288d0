// Reference model of the per-pixel vector upsampler, bit exact at the ports

package mvu_ref_pkg;

    localparam int FRAME_WIDTH = 1920;
    localparam int BLOCK_SIZE = 8;
    localparam int BLOCK_COLUMNS = FRAME_WIDTH / BLOCK_SIZE;
    localparam int STRIPES = 4;
    localparam int STRIPE_WIDTH = FRAME_WIDTH / STRIPES;
    localparam int RANGE_X = 96;
    localparam int RANGE_Y = 8;
    localparam int COST_CEILING = 16382;
    localparam int COST_OUT_OF_RANGE = 16383;
    localparam int PENALTY_ENTRIES = 16;
    localparam int CANDIDATES = 4;
    localparam int COST_BINS = 16;
    localparam int HISTOGRAM_BINS = CANDIDATES + COST_BINS;
    localparam int COUNTER_BITS = 22;

    // block-vector beat
    typedef struct packed {
        logic [7:0]        unused;
        logic [7:0]        mean;
        logic signed [7:0] dy;
        logic signed [7:0] dx;
    } block_t;

    // partition result word
    typedef struct packed {
        logic [1:0]        candidate;
        logic [13:0]       cost;
        logic signed [7:0] dy;
        logic signed [7:0] dx;
    } result_t;

    typedef int unsigned histogram_t[HISTOGRAM_BINS];

    function automatic int clamp(int value, int low, int high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    function automatic int magnitude(int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int floor_div8(int value);
        return value >>> 3;
    endfunction

    // Bin 15 is kept for the out-of-range cost, so an in-range cost at the
    // ceiling falls in bin 14 by its leading one.
    function automatic int cost_bin(int cost);
        if (cost == COST_OUT_OF_RANGE) return COST_BINS - 1;
        for (int bit_index = 13; bit_index >= 0; bit_index--) begin
            if (cost[bit_index]) return bit_index + 1;
        end
        return 0;
    endfunction

    function automatic bit in_range(block_t candidate);
        return magnitude(int'(candidate.dx)) <= RANGE_X && magnitude(int'(candidate.dy)) <= RANGE_Y;
    endfunction

    class mvu_ref_frame;
        int rows;
        byte unsigned current[];
        byte unsigned next[];
        block_t blocks[];
        logic [13:0] penalty[PENALTY_ENTRIES];

        function new(int frame_rows);
            rows = frame_rows;
            current = new[FRAME_WIDTH * rows];
            next = new[FRAME_WIDTH * rows];
            blocks = new[BLOCK_COLUMNS * block_rows()];
            foreach (penalty[i]) penalty[i] = 14'(4 * i);
        endfunction

        function int block_rows();
            return rows / BLOCK_SIZE;
        endfunction

        function int luma_current(int x, int y);
            return int'(current[clamp(y, 0, rows - 1) * FRAME_WIDTH + clamp(x, 0, FRAME_WIDTH - 1)]);
        endfunction

        function int luma_next(int x, int y);
            return int'(next[clamp(y, 0, rows - 1) * FRAME_WIDTH + clamp(x, 0, FRAME_WIDTH - 1)]);
        endfunction

        function block_t block_at(int column, int row);
            return blocks[clamp(row, 0, block_rows() - 1) * BLOCK_COLUMNS + clamp(column, 0, BLOCK_COLUMNS - 1)];
        endfunction

        // four nearest blocks
        function block_t candidate_of(int x, int y, int candidate);
            int column = floor_div8(x - 4) + (candidate & 1);
            int row = floor_div8(y - 4) + (candidate >> 1);
            return block_at(column, row);
        endfunction

        function int candidate_cost(int x, int y, block_t candidate);
            int dx = int'(candidate.dx);
            int dy = int'(candidate.dy);
            int sad = 0;
            int total;
            if (!in_range(candidate)) return COST_OUT_OF_RANGE;
            for (int j = -1; j <= 1; j++) begin
                int row = clamp(y + j, 0, rows - 1) * FRAME_WIDTH;
                int moved_row = clamp(y + dy + j, 0, rows - 1) * FRAME_WIDTH;
                for (int i = -1; i <= 1; i++) begin
                    int here = int'(current[row + clamp(x + i, 0, FRAME_WIDTH - 1)]);
                    int there = int'(next[moved_row + clamp(x + dx + i, 0, FRAME_WIDTH - 1)]);
                    sad += magnitude(here - there);
                end
            end
            total = sad + int'(penalty[magnitude(luma_current(x, y) - int'(candidate.mean)) >> 4]);
            return total > COST_CEILING ? COST_CEILING : total;
        endfunction

        // lowest cost, lower index on a tie
        function result_t pixel(int x, int y);
            result_t best;
            int best_cost = COST_OUT_OF_RANGE + 1;
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                block_t vector = candidate_of(x, y, candidate);
                int cost = candidate_cost(x, y, vector);
                if (cost < best_cost) begin
                    best_cost = cost;
                    best.candidate = 2'(candidate);
                    best.cost = 14'(cost);
                    best.dx = vector.dx;
                    best.dy = vector.dy;
                end
            end
            return best;
        endfunction

        // first rows in raster order
        function void evaluate(ref result_t results[], input int row_count);
            results = new[FRAME_WIDTH * row_count];
            for (int y = 0; y < row_count; y++) begin
                for (int x = 0; x < FRAME_WIDTH; x++) begin
                    results[y * FRAME_WIDTH + x] = pixel(x, y);
                end
            end
        endfunction
    endclass

    // frames in time
    // Line periods are counted by beats. Output row y starts (S) a fixed delay after the
    // first beat of line period y and is in progress from S - 1 to S + 967.
    localparam int PERIOD_BEATS = FRAME_WIDTH / 2;
    localparam int LAG_PERIODS = 8;
    localparam longint ROW_START_CYCLES = 9571;
    localparam longint ROW_BUSY_CYCLES = 967;
    localparam longint CUT_START_MARGIN = 4;
    localparam int CUT_LATE_BEAT = 927;

    function automatic bit frame_complete(longint beats, int rows);
        return beats >= longint'(rows + LAG_PERIODS) * PERIOD_BEATS;
    endfunction

    // A luma tuser in cycle T cuts the frame before it short, whose rows are then sent
    // only if they start by T + 4.
    function automatic bit row_start_kept(longint start, longint cut);
        return start <= cut + CUT_START_MARGIN;
    endfunction

    function automatic bit row_sent_at_cut(longint row_input, longint cut);
        return row_start_kept(row_input + ROW_START_CYCLES, cut);
    endfunction

    // rows sent of a frame whose beats ran back to back up to the cut
    function automatic int rows_sent_at_cut(longint beats, int rows);
        int sent = 0;
        for (int row = 0; row < rows && longint'(row) * PERIOD_BEATS < beats; row++) begin
            if (row_sent_at_cut(longint'(row) * PERIOD_BEATS, beats)) sent++;
        end
        return sent;
    endfunction

    // A cut after 927 or more beats of line period t (t >= 9) comes after row t - 9 has
    // started, whose window in stripe 3 reads the lost end of that period. Returns that
    // row, or -1 when every row sent is whole.
    function automatic int row_open_at_cut(longint beats, int rows);
        int period = int'(beats / PERIOD_BEATS);
        int beat = int'(beats % PERIOD_BEATS);
        if (period < 9 || beat < CUT_LATE_BEAT || period - 9 >= rows) return -1;
        return period - 9;
    endfunction

    // block rows an output row reads, as candidate_of picks them
    function automatic bit row_needs_block_row(int row, int block_row, int rows);
        int last = rows / BLOCK_SIZE - 1;
        int top = clamp(floor_div8(row - 4), 0, last);
        int bottom = clamp(floor_div8(row - 4) + 1, 0, last);
        return block_row == top || block_row == bottom;
    endfunction

    // first output row that reads a block row
    function automatic int first_user_row(int block_row, int rows);
        for (int row = 0; row < rows; row++) begin
            if (row_needs_block_row(row, block_row, rows)) return row;
        end
        return rows;
    endfunction

    // histogram of an output frame
    // Bins 0 to 3 count the winning candidate and bins 4 to 19 the cost bins,
    // in counters that wrap at 22 bits as the design's do.
    function automatic void histogram_of(const ref result_t results[], output histogram_t counts);
        foreach (counts[i]) counts[i] = 0;
        foreach (results[i]) begin
            counts[int'(results[i].candidate)]++;
            counts[CANDIDATES + cost_bin(int'(results[i].cost))]++;
        end
        foreach (counts[i]) counts[i] &= (1 << COUNTER_BITS) - 1;
    endfunction

endpackage
