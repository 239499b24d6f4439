// Clock gate cell model for simulation

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latched;

    // Follow the enables while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
