// Scan shift through every chain of a layout netlist, all chains at once

module mvu_scan_tb;
    timeunit 1ns;
    timeprecision 1ps;

    `include "mvu_scan_chains.svh"

    localparam real PERIOD = 40.0;

    function automatic int longest_chain();
        int longest = 0;
        foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
        return longest;
    endfunction

    // The pattern runs twice the longest chain, so every bit that enters also leaves.
    localparam int CYCLES = 2 * longest_chain();

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // design
    // SCAN_TOP selects the top, whose partition instances hold the partition's netlist.
`ifdef SCAN_TOP
    mvu_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (clk),
        .ring_rst_n     (rst_n),
        .s_luma_tdata   (32'd0),
        .s_luma_tvalid  (1'b0),
        .s_luma_tready  (),
        .s_luma_tuser   (1'b0),
        .s_luma_tlast   (1'b0),
        .s_bvec_tdata   (32'd0),
        .s_bvec_tvalid  (1'b0),
        .s_bvec_tready  (),
        .s_bvec_tuser   (1'b0),
        .s_bvec_tlast   (1'b0),
        .m_vout_tdata   (),
        .m_vout_tvalid  (),
        .m_vout_tready  (1'b1),
        .m_vout_tuser   (),
        .m_vout_tlast   (),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    mvu_stripe dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .stripe_id  (2'd0),
        .luma_data  (32'd0),
        .luma_valid (1'b0),
        .luma_sof   (1'b0),
        .luma_eol   (1'b0),
        .bvec_data  (32'd0),
        .bvec_valid (1'b0),
        .bvec_sof   (1'b0),
        .bvec_eol   (1'b0),
        .bvec_ready (),
        .cfg_wr     (1'b0),
        .cfg_addr   (5'd0),
        .cfg_data   (16'd0),
        .res_data   (),
        .res_valid  (),
        .res_sof    (),
        .res_eol    (),
        .stat_flags (),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // patterns
    // Each chain gets its own pseudo-random stream, so a chain that shows another's
    // bits or its own bits a cycle early or late fails.
    logic pattern [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    function automatic int unsigned shuffle(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            automatic int unsigned state = 32'h1234_5678 + 32'h9e37_79b9 * k;
            for (int n = 0; n < CYCLES; n++) begin
                state = shuffle(state);
                pattern[k][n] = state[16];
            end
        end
    end

    // Offset at which the chain's output first repeats its pattern to the end, or -1.
    function automatic int offset_of(int k);
        for (int offset = 0; offset < CYCLES - 32; offset++) begin
            automatic bit match = 1'b1;
            for (int n = offset; n < CYCLES && match; n++) begin
                if (seen[k][n] !== pattern[k][n - offset]) match = 1'b0;
            end
            if (match) return offset;
        end
        return -1;
    endfunction

    // shift
    // seen[k][n] is scan_out[k] after n rising edges, taken just before the next one,
    // so a chain of length L shows pattern[k][n - L] from n = L on.
    int failed = 0;

    initial begin
        $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD);
        #1;
        for (int n = 0; n < CYCLES; n++) begin
            for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n];
            #(PERIOD / 2.0 - 1.0);
            for (int k = 0; k < CHAINS; k++) seen[k][n] = scan_out[k];
            clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            #1;
        end

        for (int k = 0; k < CHAINS; k++) begin
            automatic int wrong = 0;
            for (int n = CHAIN_LENGTH[k]; n < CYCLES; n++) begin
                if (seen[k][n] !== pattern[k][n - CHAIN_LENGTH[k]]) wrong++;
            end
            if (wrong == 0) begin
                $display("chain %0d: %0d flops, pattern out after %0d cycles", k, CHAIN_LENGTH[k], CHAIN_LENGTH[k]);
            end else begin
                automatic int offset = offset_of(k);
                failed++;
                if (offset < 0) begin
                    $display("chain %0d: %0d flops, %0d of %0d bits wrong, pattern never seen",
                             k, CHAIN_LENGTH[k], wrong, CYCLES - CHAIN_LENGTH[k]);
                end else begin
                    $display("chain %0d: %0d flops, %0d of %0d bits wrong, pattern out after %0d cycles",
                             k, CHAIN_LENGTH[k], wrong, CYCLES - CHAIN_LENGTH[k], offset);
                end
            end
        end

        if (mvu_scan_macro_pkg::enabled_edges != 0) begin
            $display("macros enabled at %0d clock edges during shift", mvu_scan_macro_pkg::enabled_edges);
        end

        if (failed == 0 && mvu_scan_macro_pkg::enabled_edges == 0) begin
            automatic string lengths = "";
            foreach (CHAIN_LENGTH[k]) lengths = {lengths, $sformatf(" %0d", CHAIN_LENGTH[k])};
            $display("scan shift: PASS, %0d chains of%s flops", CHAINS, lengths);
            $finish;
        end else begin
            $display("scan shift: FAIL, %0d of %0d chains wrong, %0d macro edges enabled",
                     failed, CHAINS, mvu_scan_macro_pkg::enabled_edges);
            $fatal(1, "scan shift failed");
        end
    end

endmodule
