// Table clear and flush sequence

module rda_sweep #(
    parameter BANK_COUNT = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  flush_req,
    input  wire                  ingress_idle,
    input  wire                  crossbar_idle,
    input  wire [BANK_COUNT-1:0] bank_idle,
    input  wire                  pool_idle,
    input  wire                  report_mux_idle,
    input  wire                  drop,
    output wire                  lanes_open,
    output wire                  clear_active,
    output wire [8:0]            clear_addr,
    output wire                  copy_live,
    output wire                  summary_valid,
    output wire [15:0]           summary_dropped,
    input  wire                  summary_taken
);

    // One flag for each step of the sequence
    reg        lanes_open_q;
    reg        draining_q;
    reg        clear_active_q;
    reg        summary_valid_q;
    reg        copy_live_q;
    reg        flushing_q;
    reg [8:0]  clear_addr_q;
    reg [15:0] dropped_q;

    wire all_idle   = ingress_idle & crossbar_idle & (&bank_idle) & pool_idle & report_mux_idle;
    wire clear_last = clear_active_q & (clear_addr_q == 9'd511);
    wire taken      = summary_valid_q & summary_taken;

    // Clear at once after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            lanes_open_q    <= 1'b0;
            draining_q      <= 1'b0;
            clear_active_q  <= 1'b1;
            summary_valid_q <= 1'b0;
            copy_live_q     <= 1'b0;
            flushing_q      <= 1'b0;
            clear_addr_q    <= 9'd0;
        end else begin
            // Close the lanes on a flush
            if (lanes_open_q & flush_req) begin
                lanes_open_q <= 1'b0;
                draining_q   <= 1'b1;
                flushing_q   <= 1'b1;
            end

            // Clear once every unit is empty on one cycle
            if (draining_q & all_idle) begin
                draining_q     <= 1'b0;
                clear_active_q <= 1'b1;
            end

            // Step through the buckets, wrapping to 0 after the last
            if (clear_active_q) begin
                clear_addr_q <= clear_addr_q + 9'd1;
            end

            // Offer the summary after a flush, else copy the shadow registers
            if (clear_last) begin
                clear_active_q  <= 1'b0;
                summary_valid_q <= flushing_q;
                copy_live_q     <= ~flushing_q;
            end

            if (taken) begin
                summary_valid_q <= 1'b0;
                copy_live_q     <= 1'b1;
                flushing_q      <= 1'b0;
            end

            // Open the lanes after the copy
            if (copy_live_q) begin
                copy_live_q  <= 1'b0;
                lanes_open_q <= 1'b1;
            end
        end
    end

    // Count drops, saturating, until the summary is taken
    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_q <= 16'd0;
        end else if (taken) begin
            dropped_q <= 16'd0;
        end else if (drop & (dropped_q != 16'hffff)) begin
            dropped_q <= dropped_q + 16'd1;
        end
    end

    assign lanes_open      = lanes_open_q;
    assign clear_active    = clear_active_q;
    assign clear_addr      = clear_addr_q;
    assign copy_live       = copy_live_q;
    assign summary_valid   = summary_valid_q;
    assign summary_dropped = dropped_q;

endmodule
