// Line store of four banks. A read cycle addresses the three lines of one stream, or of
// the frame n window, and rows that clamping makes equal ask their bank once and share
// the word. A write queue writes its head word into its bank in any cycle that bank is
// not read. Line banks are registered with the read, so read data passes only the bank mux.
module mvu_stripe_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         read_valid,
    input  logic         read_past,
    input  logic [1:0]   read_stream,
    input  logic         read_second,
    input  logic         read_pair,
    input  logic [6:0]   read_past_word,
    input  logic [1:0]   read_past_target,
    input  logic [5:0]   read_past_banks,
    input  logic [3:0]   read_past_mask,
    input  logic [5:0]   read_past_newest,

    input  logic [59:0]  stream_slots,
    input  logic [15:0]  stream_banks,
    input  logic [27:0]  stream_words,
    input  logic [23:0]  stream_newest,

    input  logic [1:0]   queue_valid,
    input  logic [151:0] queue_entry,
    input  logic [11:0]  queue_period,
    output logic [1:0]   queue_pop,

    output logic [191:0] line_data,
    output logic [3:0]   land,
    output logic [3:0]   land_shift,
    output logic [2:0]   land_past,

    output logic         underrun
);

    localparam logic [8:0] PAST_BASE = 9'd425;

    function automatic logic [8:0] slot_base(input logic [2:0] slot_group);
        return 9'd85 * {6'd0, slot_group};
    endfunction

    // addresses of the three lines
    logic [14:0] slots;
    logic [6:0]  word;
    logic [5:0]  newest;
    logic [1:0]  line_bank [3];
    logic [8:0]  line_addr [3];

    assign slots = stream_slots[15*read_stream +: 15];
    assign word = read_past ? read_past_word : stream_words[7*read_stream +: 7] + 7'(read_second);
    assign newest = read_past ? read_past_newest : stream_newest[6*read_stream +: 6];

    for (genvar i = 0; i < 3; i++) begin : g_line
        assign line_bank[i] = read_past ? read_past_banks[2*i +: 2] : slots[5*i +: 2];
        assign line_addr[i] = (read_past ? PAST_BASE : slot_base(slots[5*i+2 +: 3])) + 9'(word);
    end

    // heads of the write queues, frame n+1 in bank q mod 4, frame n in bank (q + 2) mod 4
    logic [4:0]  queue_slot [2];
    logic [6:0]  queue_word [2];
    logic [63:0] queue_data [2];
    logic [1:0]  queue_bank [2];
    logic [8:0]  queue_addr [2];

    for (genvar f = 0; f < 2; f++) begin : g_queue
        assign {queue_slot[f], queue_word[f], queue_data[f]} = queue_entry[76*f +: 76];
    end

    assign queue_bank[0] = queue_slot[0][1:0];
    assign queue_addr[0] = slot_base(queue_slot[0][4:2]) + 9'(queue_word[0]);
    assign queue_bank[1] = queue_slot[1][1:0] + 2'd2;
    assign queue_addr[1] = PAST_BASE + 9'(queue_word[1]);

    // Banks read in this cycle, from masks kept with the fetch state, so that the write
    // decision does not wait for the line banks.
    logic [3:0] read_mask;
    assign read_mask = !read_valid ? 4'd0 : (read_past ? read_past_mask : stream_banks[4*read_stream +: 4]);

    // banks
    logic [63:0] bank_data [4];
    logic [3:0]  bank_read;
    logic [3:0]  next_write;
    logic [3:0]  past_write;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [8:0] read_addr;
        logic       write;

        assign bank_read[b] = read_mask[b];
        assign read_addr = line_bank[0] == 2'(b) ? line_addr[0]
                         : (line_bank[1] == 2'(b) ? line_addr[1] : line_addr[2]);

        // A read wins its bank, and the write waits in its queue.
        assign next_write[b] = queue_valid[0] && queue_bank[0] == 2'(b) && !bank_read[b];
        assign past_write[b] = queue_valid[1] && queue_bank[1] == 2'(b) && !bank_read[b] && !next_write[b];
        assign write = next_write[b] || past_write[b];

        mvu_sram_512x64 u_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (bank_read[b] || write),
            .write   (write),
            .addr    (bank_read[b] ? read_addr : (next_write[b] ? queue_addr[0] : queue_addr[1])),
            .wdata   (next_write[b] ? queue_data[0] : queue_data[1]),
            .rdata   (bank_data[b])
        );
    end

    assign queue_pop[0] = |next_write;
    assign queue_pop[1] = |past_write;

    // bank mux, selects registered with the read
    logic [1:0] select [3];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            select[i] <= line_bank[i];
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_mux
        assign line_data[64*i +: 64] = bank_data[select[i]];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            land       <= 4'd0;
            land_shift <= 4'd0;
            land_past  <= 3'd0;
        end else begin
            land       <= (read_valid && !read_past) ? 4'b0001 << read_stream : 4'd0;
            land_shift <= (read_valid && !read_past && read_second && read_pair) ? 4'b0001 << read_stream : 4'd0;
            land_past  <= (read_valid && read_past) ? 3'b001 << read_past_target : 3'd0;
        end
    end

    // Each queue's last written word. A read whose newest line is past it reads stale data.
    logic [5:0] written_period [2];
    logic [6:0] written_word [2];

    for (genvar f = 0; f < 2; f++) begin : g_written
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                written_period[f] <= 6'd0;
                written_word[f]   <= 7'h7f;
            end else if (queue_pop[f]) begin
                written_period[f] <= queue_period[6*f +: 6];
                written_word[f]   <= queue_word[f];
            end
        end
    end

    logic       check_valid;
    logic       check_past;
    logic [5:0] check_period;
    logic [6:0] check_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        check_past   <= read_past;
        check_period <= newest;
        check_word   <= word;
    end

    logic [5:0] periods_behind;
    logic       written;

    assign periods_behind = written_period[check_past] - check_period;
    assign written = (periods_behind != 6'd0 && !periods_behind[5])
                  || (periods_behind == 6'd0 && check_word <= written_word[check_past]);
    assign underrun = check_valid && !written;

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_shared_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(queue_valid[0] && queue_valid[1] && queue_bank[0] == queue_bank[1]));
    read_or_write: assert property (@(posedge clk) disable iff (!rst_n)
        (bank_read & (next_write | past_write)) == 4'd0);
    // verilator lint_on SYNCASYNCNET

endmodule
