// Clock gate cell for netlist simulation, which the Liberty-derived models leave out

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
