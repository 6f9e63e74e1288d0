// Magdalena-MVU top: input broadcast, vector frame pairing, gather and
// output FIFO, histograms and the register ring node around four stripes.
// The core runs on clk and the ring node on ring_clk. Each reset is released
// through a synchronizer of its own domain, and every signal between the two
// domains passes a synchronizer or is held data qualified by one.

module mvu_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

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

    output logic [63:0] m_vout_tdata,
    output logic        m_vout_tvalid,
    input  wire         m_vout_tready,
    output logic        m_vout_tuser,
    output logic        m_vout_tlast,

    input  wire  [15:0] ring_in_data,
    input  wire         ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    input  wire         scan_en,
    input  wire         test_mode,
    // The top's own chains 16 to 18 are stitched in layout, so their inputs stay open here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [18:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [18:0] scan_out
);

    // resets
    logic core_rst_n;
    logic ring_node_rst_n;

    mvu_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    mvu_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // input and broadcast
    logic [31:0] luma_data;
    logic        luma_valid;
    logic        luma_sof;
    logic        luma_eol;
    logic [31:0] bvec_data;
    logic        bvec_valid;
    logic        bvec_sof;
    logic        bvec_eol;
    logic [3:0]  bvec_ready;
    logic        frame_start;
    logic        line_period4;
    logic        frame_seen;
    logic        flag_clear;
    logic        discard_flag;

    mvu_top_input u_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .s_luma_tdata  (s_luma_tdata),
        .s_luma_tvalid (s_luma_tvalid),
        .s_luma_tready (s_luma_tready),
        .s_luma_tuser  (s_luma_tuser),
        .s_luma_tlast  (s_luma_tlast),
        .s_bvec_tdata  (s_bvec_tdata),
        .s_bvec_tvalid (s_bvec_tvalid),
        .s_bvec_tready (s_bvec_tready),
        .s_bvec_tuser  (s_bvec_tuser),
        .s_bvec_tlast  (s_bvec_tlast),
        .luma_data     (luma_data),
        .luma_valid    (luma_valid),
        .luma_sof      (luma_sof),
        .luma_eol      (luma_eol),
        .bvec_data     (bvec_data),
        .bvec_valid    (bvec_valid),
        .bvec_sof      (bvec_sof),
        .bvec_eol      (bvec_eol),
        .bvec_ready    (bvec_ready),
        .frame_start   (frame_start),
        .line_period4  (line_period4),
        .frame_seen    (frame_seen),
        .flag_clear    (flag_clear),
        .discard_flag  (discard_flag)
    );

    // stripes
    logic         cfg_wr;
    logic [4:0]   cfg_addr;
    logic [15:0]  cfg_data;
    logic [127:0] res_data;
    logic [3:0]   res_valid;
    logic [3:0]   res_sof;
    logic [3:0]   res_eol;
    logic [15:0]  stripe_flags;

    mvu_stripe u_stripe0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .stripe_id  (2'd0),
        .luma_data  (luma_data),
        .luma_valid (luma_valid),
        .luma_sof   (luma_sof),
        .luma_eol   (luma_eol),
        .bvec_data  (bvec_data),
        .bvec_valid (bvec_valid),
        .bvec_sof   (bvec_sof),
        .bvec_eol   (bvec_eol),
        .bvec_ready (bvec_ready[0]),
        .cfg_wr     (cfg_wr),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .res_data   (res_data[31:0]),
        .res_valid  (res_valid[0]),
        .res_sof    (res_sof[0]),
        .res_eol    (res_eol[0]),
        .stat_flags (stripe_flags[3:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    mvu_stripe u_stripe1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .stripe_id  (2'd1),
        .luma_data  (luma_data),
        .luma_valid (luma_valid),
        .luma_sof   (luma_sof),
        .luma_eol   (luma_eol),
        .bvec_data  (bvec_data),
        .bvec_valid (bvec_valid),
        .bvec_sof   (bvec_sof),
        .bvec_eol   (bvec_eol),
        .bvec_ready (bvec_ready[1]),
        .cfg_wr     (cfg_wr),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .res_data   (res_data[63:32]),
        .res_valid  (res_valid[1]),
        .res_sof    (res_sof[1]),
        .res_eol    (res_eol[1]),
        .stat_flags (stripe_flags[7:4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    mvu_stripe u_stripe2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .stripe_id  (2'd2),
        .luma_data  (luma_data),
        .luma_valid (luma_valid),
        .luma_sof   (luma_sof),
        .luma_eol   (luma_eol),
        .bvec_data  (bvec_data),
        .bvec_valid (bvec_valid),
        .bvec_sof   (bvec_sof),
        .bvec_eol   (bvec_eol),
        .bvec_ready (bvec_ready[2]),
        .cfg_wr     (cfg_wr),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .res_data   (res_data[95:64]),
        .res_valid  (res_valid[2]),
        .res_sof    (res_sof[2]),
        .res_eol    (res_eol[2]),
        .stat_flags (stripe_flags[11:8]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    mvu_stripe u_stripe3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .stripe_id  (2'd3),
        .luma_data  (luma_data),
        .luma_valid (luma_valid),
        .luma_sof   (luma_sof),
        .luma_eol   (luma_eol),
        .bvec_data  (bvec_data),
        .bvec_valid (bvec_valid),
        .bvec_sof   (bvec_sof),
        .bvec_eol   (bvec_eol),
        .bvec_ready (bvec_ready[3]),
        .cfg_wr     (cfg_wr),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .res_data   (res_data[127:96]),
        .res_valid  (res_valid[3]),
        .res_sof    (res_sof[3]),
        .res_eol    (res_eol[3]),
        .stat_flags (stripe_flags[15:12]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // top chains
    assign scan_out[18:16] = 3'b000;

    // gather and output
    logic [127:0] gather_data;
    logic [3:0]   gather_valid;
    logic         gather_sof;
    logic         gather_eol;
    logic         overflow_flag;

    mvu_top_output u_output (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_sof       (res_sof),
        .res_eol       (res_eol),
        .gather_data   (gather_data),
        .gather_valid  (gather_valid),
        .gather_sof    (gather_sof),
        .gather_eol    (gather_eol),
        .m_vout_tdata  (m_vout_tdata),
        .m_vout_tvalid (m_vout_tvalid),
        .m_vout_tready (m_vout_tready),
        .m_vout_tuser  (m_vout_tuser),
        .m_vout_tlast  (m_vout_tlast),
        .flag_clear    (flag_clear),
        .overflow_flag (overflow_flag)
    );

    // histograms
    logic [7:0]   frame_blocks;
    logic         snap_ack_request;
    logic         snap_ack_done;
    logic         snap_valid;
    logic [439:0] snapshot;
    logic         overrun_flag;

    mvu_top_histogram u_histogram (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .gather_data      (gather_data),
        .gather_valid     (gather_valid),
        .gather_sof       (gather_sof),
        .gather_eol       (gather_eol),
        .frame_blocks     (frame_blocks),
        .snap_ack_request (snap_ack_request),
        .snap_ack_done    (snap_ack_done),
        .snap_valid       (snap_valid),
        .snapshot         (snapshot),
        .flag_clear       (flag_clear),
        .overrun_flag     (overrun_flag)
    );

    // commit, core side
    logic         commit_request;
    logic [232:0] config_set;
    logic         commit_ack;
    logic         need_commit;

    mvu_top_commit u_commit (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .commit_request (commit_request),
        .config_set     (config_set),
        .commit_ack     (commit_ack),
        .need_commit    (need_commit),
        .frame_start    (frame_start),
        .line_period4   (line_period4),
        .frame_seen     (frame_seen),
        .cfg_wr         (cfg_wr),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .frame_blocks   (frame_blocks),
        .flag_clear     (flag_clear)
    );

    // register ring node
    mvu_top_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .rst_n            (ring_node_rst_n),
        .scan_en          (scan_en),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .commit_request   (commit_request),
        .config_set       (config_set),
        .commit_ack       (commit_ack),
        .need_commit      (need_commit),
        .snap_ack_request (snap_ack_request),
        .snap_ack_done    (snap_ack_done),
        .snap_valid       (snap_valid),
        .snapshot         (snapshot),
        .top_flags        ({discard_flag, overrun_flag, overflow_flag}),
        .stripe_flags     (stripe_flags)
    );

endmodule
