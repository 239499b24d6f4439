// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    // Chain lengths, clocks and inversion, traced from the netlist
    `include "scan_chains.vh"

    localparam real HALF_PERIOD = 20.0;
    localparam real REPORT_OFFSET = 7.0;

    function automatic integer longest_chain();
        integer index;
        begin
            longest_chain = 0;
            for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
                if (CHAIN_LENGTH[index] > longest_chain) begin
                    longest_chain = CHAIN_LENGTH[index];
                end
            end
        end
    endfunction

    // Each of the four patterns is longer than the longest chain
    localparam integer SEGMENT = longest_chain() + 16;
    localparam integer PATTERN_BITS = 4 * SEGMENT;

    reg        core_clk = 1'b0;
    reg        rpt_clk = 1'b0;
    reg  [8:0] core_in = 9'b0;
    reg  [8:0] report_in = 9'b0;
    wire [8:0] scan_in;
    wire [8:0] scan_out;
    wire       det0_ready;
    wire       det1_ready;
    wire       rpt_tvalid;
    wire [63:0] rpt_tdata;
    wire       rpt_tlast;

    always #(HALF_PERIOD) core_clk = ~core_clk;

    initial begin
        #(REPORT_OFFSET);
        forever #(HALF_PERIOD) rpt_clk = ~rpt_clk;
    end

    genvar chain;
    generate
        for (chain = 0; chain < 9; chain = chain + 1) begin : gen_in
            assign scan_in[chain] = CHAIN_REPORT[chain] ? report_in[chain] : core_in[chain];
        end
    endgenerate

    // Shift mode: scan_en high, resets inactive, lanes idle
    zaffre_rda dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .rpt_clk    (rpt_clk),
        .rpt_rst_n  (1'b1),
        .det0_valid (1'b0),
        .det0_data  (96'b0),
        .det0_ready (det0_ready),
        .det1_valid (1'b0),
        .det1_data  (96'b0),
        .det1_ready (det1_ready),
        .rpt_tvalid (rpt_tvalid),
        .rpt_tdata  (rpt_tdata),
        .rpt_tlast  (rpt_tlast),
        .rpt_tready (1'b0),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Walking one, walking zero, alternating and pseudo-random bits
    function automatic bit pattern(input integer index, input integer step);
        integer offset;
        reg [31:0] mixed;
        begin
            offset = step % SEGMENT;
            if (step < SEGMENT) begin
                pattern = (offset == index);
            end else if (step < 2 * SEGMENT) begin
                pattern = (offset != index);
            end else if (step < 3 * SEGMENT) begin
                pattern = offset[0] ^ index[0];
            end else begin
                mixed = (step * 32'h9e3779b1) ^ (index * 32'h85ebca6b);
                mixed = mixed ^ (mixed >> 15);
                mixed = mixed * 32'h2c1b3c6d;
                pattern = mixed[17];
            end
        end
    endfunction

    integer errors [0:8];
    integer checked [0:8];

    // Shift every chain of one clock at once
    // A bit driven before edge k is expected at the scan output just before
    // edge k + length, and every other bit seen there fails.
    task automatic shift_domain(input integer report);
        integer step;
        integer index;
        integer length;
        bit expected;
        begin
            for (step = 0; step < PATTERN_BITS + SEGMENT; step = step + 1) begin
                for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
                    if (CHAIN_REPORT[index] == report) begin
                        length = CHAIN_LENGTH[index];
                        if (step >= length && step - length < PATTERN_BITS) begin
                            expected = pattern(index, step - length) ^ CHAIN_INVERTED[index][0];
                            checked[index] = checked[index] + 1;
                            if (scan_out[index] !== expected) begin
                                if (errors[index] < 4) begin
                                    $display("scan shift: chain %0d, bit %0d expected %0b at edge %0d, seen %b",
                                             index, step - length, expected, step, scan_out[index]);
                                end
                                errors[index] = errors[index] + 1;
                            end
                        end
                        if (report != 0) begin
                            report_in[index] = (step < PATTERN_BITS) ? pattern(index, step) : 1'b0;
                        end else begin
                            core_in[index] = (step < PATTERN_BITS) ? pattern(index, step) : 1'b0;
                        end
                    end
                end
                if (report != 0) begin
                    @(posedge rpt_clk);
                    @(negedge rpt_clk);
                end else begin
                    @(posedge core_clk);
                    @(negedge core_clk);
                end
                if (step % 1024 == 1023) begin
                    $display("scan shift: %0s chains, %0d edges", report != 0 ? "rpt_clk" : "core_clk", step + 1);
                end
            end
        end
    endtask

    integer index;
    integer failed;

    initial begin
        for (index = 0; index < 9; index = index + 1) begin
            errors[index] = 0;
            checked[index] = 0;
        end
        $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits a chain", CHAIN_COUNT, longest_chain(),
                 PATTERN_BITS);
        fork
            shift_domain(0);
            shift_domain(1);
        join

        failed = 0;
        for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
            $display("scan shift: chain %0d on %0s, %0d flops, %0d bits checked, %0d wrong", index,
                     CHAIN_REPORT[index] != 0 ? "rpt_clk" : "core_clk", CHAIN_LENGTH[index], checked[index],
                     errors[index]);
            if (errors[index] != 0 || checked[index] != PATTERN_BITS) begin
                failed = failed + 1;
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(2.0 * HALF_PERIOD * (PATTERN_BITS + 2 * SEGMENT + 100));
        $display("SCAN FAIL: watchdog");
        $fatal(1, "scan shift watchdog");
    end

endmodule
