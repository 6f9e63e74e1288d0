// Eight-word queue between the input packing and one frame's banks

module mvu_stripe_write_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [75:0] push_entry,
    input  logic        pop,
    output logic        head_valid,
    output logic [75:0] head_entry
);

    logic [75:0] entries [8];
    logic [2:0]  head;
    logic [2:0]  tail;
    logic [3:0]  count;

    // entry storage
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        gclk;
        logic [75:0] stored;

        mvu_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && tail == 3'(i)),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            stored <= push_entry;
        end

        assign entries[i] = stored;
    end

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 3'd0;
            tail  <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                tail <= tail + 3'd1;
            end
            if (pop) begin
                head <= head + 3'd1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    assign head_valid = count != 4'd0;
    assign head_entry = entries[head];

    // checks, off during reset
    // verilator lint_off SYNCASYNCNET
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 4'd8));
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 4'd0));
    // verilator lint_on SYNCASYNCNET

endmodule
