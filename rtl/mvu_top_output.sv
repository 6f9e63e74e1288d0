// Gather register, output FIFO and m_vout output register.
// With tready high a beat goes from the gather register straight into the
// output register, so the path adds exactly two cycles. While tready is low,
// beats queue in four FIFO entries behind the output register, and a beat
// that finds them all taken is lost with a sticky flag.

module mvu_top_output (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire  [127:0] res_data,
    input  wire  [3:0]   res_valid,
    input  wire  [3:0]   res_sof,
    input  wire  [3:0]   res_eol,

    output logic [127:0] gather_data,
    output logic [3:0]   gather_valid,
    output logic         gather_sof,
    output logic         gather_eol,

    output logic [63:0]  m_vout_tdata,
    output logic         m_vout_tvalid,
    input  wire          m_vout_tready,
    output logic         m_vout_tuser,
    output logic         m_vout_tlast,

    input  wire          flag_clear,
    output logic         overflow_flag
);

    localparam int BEAT_BITS = 66;
    localparam int DEPTH = 4;

    // gather register
    always_ff @(posedge clk) begin
        gather_data <= res_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_valid <= '0;
            gather_sof   <= 1'b0;
            gather_eol   <= 1'b0;
        end else begin
            gather_valid <= res_valid;
            gather_sof   <= res_valid[0] & res_sof[0];
            gather_eol   <= res_valid[0] & res_eol[0];
            assert (res_valid == {4{res_valid[0]}});
            assert (!res_valid[0] || res_sof == {4{res_sof[0]}});
            assert (!res_valid[0] || res_eol == {4{res_eol[0]}});
        end
    end

    // output beat of the four lanes
    logic [BEAT_BITS-1:0] gather_beat;

    assign gather_beat = {gather_eol, gather_sof,
                          gather_data[111:96], gather_data[79:64],
                          gather_data[47:32], gather_data[15:0]};

    // FIFO control
    logic [1:0] read_index;
    logic [1:0] write_index;
    logic [2:0] fill;
    logic       transfer;
    logic       output_free;
    logic       take_fifo;
    logic       take_gather;
    logic       want_push;
    logic       room;
    logic       push;
    logic       lost;

    assign transfer    = m_vout_tvalid & m_vout_tready;
    assign output_free = ~m_vout_tvalid | transfer;
    assign take_fifo   = output_free & (fill != 3'd0);
    assign take_gather = output_free & (fill == 3'd0) & gather_valid[0];
    assign want_push   = gather_valid[0] & ~take_gather;
    assign room        = (fill != 3'd4) | take_fifo;
    assign push        = want_push & room;
    assign lost        = want_push & ~room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index  <= '0;
            write_index <= '0;
            fill        <= '0;
        end else begin
            if (take_fifo) begin
                read_index <= read_index + 2'd1;
            end
            if (push) begin
                write_index <= write_index + 2'd1;
            end
            fill <= fill + {2'b00, push} - {2'b00, take_fifo};
            assert (fill <= 3'd4);
        end
    end

    // FIFO entries
    logic [BEAT_BITS-1:0] entry [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic                 entry_clk;
        logic [BEAT_BITS-1:0] stored;

        mvu_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && write_index == 2'(i)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= gather_beat;
        end

        assign entry[i] = stored;
    end

    // output register
    logic                 load_output;
    logic                 output_clk;
    logic [BEAT_BITS-1:0] next_beat;

    assign load_output = take_fifo | take_gather;
    assign next_beat   = take_fifo ? entry[read_index] : gather_beat;

    mvu_clock_gate u_gate_output (
        .clk     (clk),
        .enable  (load_output),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_vout_tdata <= '0;
            m_vout_tuser <= 1'b0;
            m_vout_tlast <= 1'b0;
        end else begin
            {m_vout_tlast, m_vout_tuser, m_vout_tdata} <= next_beat;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_vout_tvalid <= 1'b0;
        end else begin
            m_vout_tvalid <= load_output | (m_vout_tvalid & ~transfer);
        end
    end

    // overflow flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_flag <= 1'b0;
        end else begin
            overflow_flag <= lost | (overflow_flag & ~flag_clear);
        end
    end

endmodule
