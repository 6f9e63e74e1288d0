// Register ring node on ring_clk, node address 0x01.
// Every flit leaves one cycle after it arrived. A request to this node is
// answered in place: its header goes out with the response bit set and its
// data flit is replaced by the read data or the write status. Firmware writes
// working registers, and an accepted COMMIT copies them into the committed set,
// which is the only set the core sees and the one every automatic commit sends.
// Status, flags and the snapshot are read through synchronized flags.

module mvu_top_ring_node (
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire  [15:0]  ring_in_data,
    input  wire          ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,

    output logic         commit_request,
    output logic [232:0] config_set,
    input  wire          commit_ack,
    input  wire          need_commit,

    output logic         snap_ack_request,
    input  wire          snap_ack_done,
    input  wire          snap_valid,
    input  wire  [439:0] snapshot,

    input  wire  [2:0]   top_flags,
    input  wire  [15:0]  stripe_flags
);

    localparam logic [5:0] NODE_ADDRESS = 6'h01;
    localparam logic [7:0] FRAME_ROWS   = 8'h10;
    localparam logic [7:0] CONTROL      = 8'h11;
    localparam logic [7:0] STATUS       = 8'h12;
    localparam logic [7:0] TOP_FLAGS    = 8'h13;
    localparam logic [7:0] STRIPE_FLAGS = 8'h14;
    localparam logic [7:0] SNAP_ACK     = 8'h15;
    localparam logic [7:0] HIST_FIRST   = 8'h20;
    localparam logic [7:0] HIST_LAST    = 8'h47;

    localparam logic [1:0] STATUS_DONE    = 2'd0;
    localparam logic [1:0] STATUS_PENDING = 2'd1;
    localparam logic [1:0] STATUS_INVALID = 2'd2;

    // core status
    logic        commit_ack_sync;
    logic        snap_done_sync;
    logic        need_commit_sync;
    logic        snap_valid_sync;
    logic [2:0]  top_flags_sync;
    logic [15:0] stripe_flags_sync;

    mvu_sync #(.WIDTH(2)) u_sync_handshake (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     ({commit_ack, snap_ack_done}),
        .q     ({commit_ack_sync, snap_done_sync})
    );

    mvu_sync #(.WIDTH(2)) u_sync_status (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     ({need_commit, snap_valid}),
        .q     ({need_commit_sync, snap_valid_sync})
    );

    mvu_sync #(.WIDTH(19)) u_sync_flags (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     ({top_flags, stripe_flags}),
        .q     ({top_flags_sync, stripe_flags_sync})
    );

    // packet framing
    logic        second_flit;
    logic        own_packet;
    logic        write;
    logic [7:0]  address;
    logic        header_flit;
    logic        addressed;
    logic        access;

    assign header_flit = ring_in_valid & ~second_flit;
    assign addressed   = ~ring_in_data[15] & (ring_in_data[13:8] == NODE_ADDRESS);
    assign access      = ring_in_valid & own_packet;

    // Only a packet's first flit is used from here, in the cycle after it.
    always_ff @(posedge ring_clk) begin
        write   <= ring_in_data[14];
        address <= ring_in_data[7:0];
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_flit <= 1'b0;
            own_packet  <= 1'b0;
        end else begin
            second_flit <= header_flit;
            own_packet  <= header_flit & addressed;
        end
    end

    // access decode
    // Working registers stay writable during an automatic commit, since it sends
    // the committed set. CONTROL is refused during any commit.
    logic       config_address;
    logic       control_address;
    logic       writable;
    logic       commit_pending;
    logic       firmware_commit;
    logic       refused;
    logic       write_enable;
    logic [1:0] write_status;

    assign config_address  = (address <= FRAME_ROWS);
    assign control_address = (address == CONTROL);
    assign writable        = config_address | control_address | (address == SNAP_ACK);
    assign refused         = commit_pending & (control_address | (config_address & firmware_commit));
    assign write_enable    = access & write & writable & ~refused;

    always_comb begin
        if (!writable) begin
            write_status = STATUS_INVALID;
        end else if (refused) begin
            write_status = STATUS_PENDING;
        end else begin
            write_status = STATUS_DONE;
        end
    end

    // working registers
    logic [13:0] working_penalty [16];
    logic [7:0]  working_blocks;
    logic        working_write;
    logic        working_clk;

    assign working_write = write_enable & config_address;

    mvu_clock_gate u_gate_working (
        .clk     (ring_clk),
        .enable  (working_write),
        .scan_en (scan_en),
        .gclk    (working_clk)
    );

    always_ff @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                working_penalty[i] <= 14'(4 * i);
            end
            working_blocks <= 8'd135;
        end else if (working_write) begin
            if (address[7:4] == 4'h0) begin
                working_penalty[address[3:0]] <= ring_in_data[13:0];
            end
            if (address == FRAME_ROWS) begin
                working_blocks <= ring_in_data[10:3];
            end
        end
    end

    // committed set
    // It loads only while no commit is pending, so it holds still for as long as
    // the core can see the request raised.
    logic [13:0] penalty [16];
    logic [7:0]  frame_blocks;
    logic        clear_request;
    logic        manual_commit;
    logic        committed_clk;

    mvu_clock_gate u_gate_committed (
        .clk     (ring_clk),
        .enable  (manual_commit),
        .scan_en (scan_en),
        .gclk    (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                penalty[i] <= 14'(4 * i);
            end
            frame_blocks <= 8'd135;
        end else if (manual_commit) begin
            for (int i = 0; i < 16; i++) begin
                penalty[i] <= working_penalty[i];
            end
            frame_blocks <= working_blocks;
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            config_set[14*i +: 14] = penalty[i];
        end
        config_set[231:224] = frame_blocks;
        config_set[232]     = clear_request;
    end

    // commit request
    // The core's acknowledge is read only two cycles after a ring reset, so
    // the automatic commit waits for it to settle.
    logic       restart_commit;
    logic [1:0] settle;
    logic       automatic_commit;

    assign commit_pending   = commit_request | commit_ack_sync | restart_commit;
    assign manual_commit    = write_enable & control_address & ring_in_data[0];
    assign automatic_commit = ~commit_request & ~commit_ack_sync & settle[1]
                            & (restart_commit | need_commit_sync);

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle          <= '0;
            restart_commit  <= 1'b1;
            commit_request  <= 1'b0;
            clear_request   <= 1'b0;
            firmware_commit <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (automatic_commit) begin
                restart_commit <= 1'b0;
            end
            if (commit_request && commit_ack_sync) begin
                commit_request <= 1'b0;
                clear_request  <= 1'b0;
            end else if (manual_commit || automatic_commit) begin
                commit_request <= 1'b1;
            end
            if (manual_commit) begin
                clear_request   <= ring_in_data[1];
                firmware_commit <= 1'b1;
            end else if (!commit_pending) begin
                firmware_commit <= 1'b0;
            end
        end
    end

    // snapshot acknowledge
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_ack_request <= 1'b0;
        end else if (snap_ack_request && snap_done_sync) begin
            snap_ack_request <= 1'b0;
        end else if (write_enable && address == SNAP_ACK && ring_in_data[0] && !snap_done_sync) begin
            snap_ack_request <= 1'b1;
        end
    end

    // read data
    // Histogram words read 0 unless the synchronized snapshot flag is set,
    // which qualifies the crossing of the held snapshot.
    logic [4:0]  bin;
    logic [21:0] bin_count;
    logic [15:0] read_data;

    assign bin = 5'((address - HIST_FIRST) >> 1);

    always_comb begin
        bin_count = '0;
        for (int i = 0; i < 20; i++) begin
            if (bin == 5'(i)) begin
                bin_count = snapshot[22*i +: 22];
            end
        end
        bin_count = bin_count & {22{snap_valid_sync}};
    end

    always_comb begin
        read_data = 16'h0000;
        if (address[7:4] == 4'h0) begin
            read_data = {2'b00, working_penalty[address[3:0]]};
        end else if (address >= HIST_FIRST && address <= HIST_LAST) begin
            read_data = address[0] ? {10'h000, bin_count[21:16]} : bin_count[15:0];
        end else begin
            case (address)
                FRAME_ROWS:   read_data = {5'b00000, working_blocks, 3'b000};
                CONTROL:      read_data = {14'h0000, clear_request, commit_pending};
                STATUS:       read_data = {13'h0000, need_commit_sync, snap_valid_sync, commit_pending};
                TOP_FLAGS:    read_data = {13'h0000, top_flags_sync};
                STRIPE_FLAGS: read_data = stripe_flags_sync;
                SNAP_ACK:     read_data = {15'h0000, snap_ack_request};
                default:      read_data = 16'h0000;
            endcase
        end
    end

    // outgoing flit
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (header_flit && addressed) begin
                ring_out_data <= {1'b1, ring_in_data[14:0]};
            end else if (access) begin
                ring_out_data <= write ? {14'h0000, write_status} : read_data;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
