// Four-state reset check of mvu_top's control outputs

module mvu_reset_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD = 8.474;
    localparam real RING_PERIOD = 40.0;
    localparam int RUN_CYCLES = 400;
    localparam logic [5:0] NODE = 6'h01;
    localparam logic [7:0] STATUS = 8'h12;

    // clocks
    // The ring clock starts at an odd offset so that its edges drift against the core clock.
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #(CLK_PERIOD / 2.0);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #7.3;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // design
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (19'd0),
        .scan_out       (scan_out)
    );

    // checks
    // Core outputs are sampled at every falling clk edge, ring_out_valid at every falling ring_clk
    // edge, once the first reset has been asserted.
    string phase = "start";
    bit checking = 1'b0;
    int samples = 0;
    int unknown = 0;

    function automatic void report(string name, logic value);
        unknown++;
        if (unknown <= 20) $display("%s is %b %s, at %0.3f ns", name, value, phase, $realtime);
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(s_luma_tready)) report("s_luma_tready", s_luma_tready);
            if ($isunknown(s_bvec_tready)) report("s_bvec_tready", s_bvec_tready);
            if ($isunknown(m_vout_tvalid)) report("m_vout_tvalid", m_vout_tvalid);
            if ($isunknown(m_vout_tuser)) report("m_vout_tuser", m_vout_tuser);
            if ($isunknown(m_vout_tlast)) report("m_vout_tlast", m_vout_tlast);
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
        end
    end

    // traffic
    // Inputs change just after a rising edge. Luma beats start a frame, vector beats follow,
    // and the ring carries a read of this node's status and a packet for another node.
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic core_traffic(int cycles);
        for (int beat = 0; beat < cycles; beat++) begin
            @(posedge clk);
            #0.5;
            s_luma_tvalid = 1'b1;
            s_luma_tuser = (beat == 0);
            s_luma_tlast = (beat % 960 == 959);
            s_luma_tdata = random_word();
            s_bvec_tvalid = beat >= 8 && beat % 3 == 0;
            s_bvec_tuser = (beat == 9);
            s_bvec_tlast = 1'b0;
            s_bvec_tdata = random_word() & 32'h00ff_ffff;
        end
        @(posedge clk);
        #0.5;
        s_luma_tvalid = 1'b0;
        s_bvec_tvalid = 1'b0;
    endtask

    task automatic ring_packet(logic [5:0] node, logic [7:0] address);
        @(posedge ring_clk);
        #0.5;
        ring_in_valid = 1'b1;
        ring_in_data = {2'b00, node, address};
        @(posedge ring_clk);
        #0.5;
        ring_in_data = 16'h0000;
        @(posedge ring_clk);
        #0.5;
        ring_in_valid = 1'b0;
    endtask

    task automatic ring_traffic(int packets);
        for (int packet = 0; packet < packets; packet++) begin
            ring_packet(packet % 2 ? 6'h02 : NODE, STATUS);
            repeat (2) @(posedge ring_clk);
        end
    endtask

    task automatic run(int cycles);
        fork
            core_traffic(cycles);
            ring_traffic(cycles / 20);
        join
    endtask

    // resets
    initial begin
        // Both resets are asserted before the first clock edge, so every register is unknown until then.
        #1;
        checking = 1'b1;
        phase = "in both resets";
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        #3;
        rst_n = 1'b1;
        #11;
        ring_rst_n = 1'b1;
        phase = "after both resets";
        run(RUN_CYCLES);

        // Each domain is reset alone while the traffic goes on.
        @(posedge clk);
        #2;
        phase = "in the core reset";
        rst_n = 1'b0;
        run(20);
        rst_n = 1'b1;
        phase = "after the core reset";
        run(RUN_CYCLES);

        @(posedge ring_clk);
        #2;
        phase = "in the ring reset";
        ring_rst_n = 1'b0;
        run(40);
        ring_rst_n = 1'b1;
        phase = "after the ring reset";
        run(RUN_CYCLES);

        repeat (10) @(posedge ring_clk);
        if (unknown == 0) begin
            $display("reset check: PASS, 6 control outputs known in %0d samples over 3 resets", samples);
            $finish;
        end else begin
            $display("reset check: FAIL, %0d of %0d samples unknown", unknown, samples);
            $fatal(1, "reset check failed");
        end
    end

endmodule
