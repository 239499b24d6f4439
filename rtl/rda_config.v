// Configuration registers

module rda_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg0_valid,
    input  wire [5:0]   cfg0_addr,
    input  wire [39:0]  cfg0_data,
    input  wire         cfg1_valid,
    input  wire [5:0]   cfg1_addr,
    input  wire [39:0]  cfg1_data,
    input  wire         copy_live,
    output wire [639:0] live_origins,
    output reg  [2:0]   live_bin_shift,
    output reg  [1:0]   live_tolerance,
    output reg  [4:0]   live_die_threshold,
    output reg  [7:0]   live_peak_threshold,
    output reg  [15:0]  live_seed
);

    localparam ADDR_BIN_SHIFT      = 16;
    localparam ADDR_TOLERANCE      = 17;
    localparam ADDR_DIE_THRESHOLD  = 18;
    localparam ADDR_PEAK_THRESHOLD = 19;
    localparam ADDR_HASH_SEED      = 20;

    // Decode the writes of both lanes
    wire [31:0] write0 = cfg0_valid ? (32'b1 << cfg0_addr[4:0]) & {32{~cfg0_addr[5]}} : 32'b0;
    wire [31:0] write1 = cfg1_valid ? (32'b1 << cfg1_addr[4:0]) & {32{~cfg1_addr[5]}} : 32'b0;
    wire [15:0] origin_write = write0[15:0] | write1[15:0];

    // Shadow origins, one gated bank each
    wire [639:0] shadow_origins;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : gen_origin
            wire       origin_clk;
            reg [39:0] origin;

            // Open the gate for a write, and during reset so the value clears
            rda_clock_gate u_gate (
                .clk         (clk),
                .enable      (origin_write[n] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (origin_clk)
            );

            // Take lane 1 when both lanes write one origin
            always @(posedge origin_clk) begin
                if (!rst_n) begin
                    origin <= 40'b0;
                end else if (write1[n]) begin
                    origin <= cfg1_data;
                end else begin
                    origin <= cfg0_data;
                end
            end

            assign shadow_origins[n*40 +: 40] = origin;
        end
    endgenerate

    // Live origins, loaded at copy_live
    // They take no reset, because the clear that follows every reset ends
    // with copy_live before the lanes open.
    wire        live_clk;
    reg [639:0] live_origin_bank;

    rda_clock_gate u_live_gate (
        .clk         (clk),
        .enable      (copy_live),
        .test_enable (scan_en),
        .gated_clk   (live_clk)
    );

    always @(posedge live_clk) begin
        live_origin_bank <= shadow_origins;
    end

    assign live_origins = live_origin_bank;

    // Shadow scalars
    reg [2:0]  shadow_bin_shift;
    reg [1:0]  shadow_tolerance;
    reg [4:0]  shadow_die_threshold;
    reg [7:0]  shadow_peak_threshold;
    reg [15:0] shadow_seed;

    always @(posedge clk) begin
        if (!rst_n) begin
            shadow_bin_shift      <= 3'd0;
            shadow_tolerance      <= 2'd0;
            shadow_die_threshold  <= 5'd3;
            shadow_peak_threshold <= 8'd255;
            shadow_seed           <= 16'd0;
        end else begin
            if (write1[ADDR_BIN_SHIFT]) begin
                shadow_bin_shift <= cfg1_data[2:0];
            end else if (write0[ADDR_BIN_SHIFT]) begin
                shadow_bin_shift <= cfg0_data[2:0];
            end

            if (write1[ADDR_TOLERANCE]) begin
                shadow_tolerance <= cfg1_data[1:0];
            end else if (write0[ADDR_TOLERANCE]) begin
                shadow_tolerance <= cfg0_data[1:0];
            end

            if (write1[ADDR_DIE_THRESHOLD]) begin
                shadow_die_threshold <= cfg1_data[4:0];
            end else if (write0[ADDR_DIE_THRESHOLD]) begin
                shadow_die_threshold <= cfg0_data[4:0];
            end

            if (write1[ADDR_PEAK_THRESHOLD]) begin
                shadow_peak_threshold <= cfg1_data[7:0];
            end else if (write0[ADDR_PEAK_THRESHOLD]) begin
                shadow_peak_threshold <= cfg0_data[7:0];
            end

            if (write1[ADDR_HASH_SEED]) begin
                shadow_seed <= cfg1_data[15:0];
            end else if (write0[ADDR_HASH_SEED]) begin
                shadow_seed <= cfg0_data[15:0];
            end
        end
    end

    // Live scalars
    always @(posedge clk) begin
        if (!rst_n) begin
            live_bin_shift      <= 3'd0;
            live_tolerance      <= 2'd0;
            live_die_threshold  <= 5'd3;
            live_peak_threshold <= 8'd255;
            live_seed           <= 16'd0;
        end else if (copy_live) begin
            live_bin_shift      <= shadow_bin_shift;
            live_tolerance      <= shadow_tolerance;
            live_die_threshold  <= shadow_die_threshold;
            live_peak_threshold <= shadow_peak_threshold;
            live_seed           <= shadow_seed;
        end
    end

endmodule
