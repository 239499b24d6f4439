// Four-state reset bench

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_HALF = 4.35;
    localparam real REPORT_HALF = 5.0;
    localparam integer RESET_CYCLES = 8;
    localparam integer SETTLE_CYCLES = 4;
    localparam integer TRAFFIC_CYCLES = 3000;
    localparam integer DEFECTS = 24;
    localparam integer DIES = 4;

    reg         core_clk = 1'b0;
    reg         rpt_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         rpt_rst_n = 1'b1;
    reg         det0_valid = 1'b0;
    reg  [95:0] det0_data = 96'b0;
    wire        det0_ready;
    reg         det1_valid = 1'b0;
    reg  [95:0] det1_data = 96'b0;
    wire        det1_ready;
    wire        rpt_tvalid;
    wire [63:0] rpt_tdata;
    wire        rpt_tlast;
    reg         rpt_tready = 1'b0;
    wire [8:0]  scan_out;

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(REPORT_HALF) rpt_clk = ~rpt_clk;
    end

    zaffre_rda dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rpt_clk    (rpt_clk),
        .rpt_rst_n  (rpt_rst_n),
        .det0_valid (det0_valid),
        .det0_data  (det0_data),
        .det0_ready (det0_ready),
        .det1_valid (det1_valid),
        .det1_data  (det1_data),
        .det1_ready (det1_ready),
        .rpt_tvalid (rpt_tvalid),
        .rpt_tdata  (rpt_tdata),
        .rpt_tlast  (rpt_tlast),
        .rpt_tready (rpt_tready),
        .scan_en    (1'b0),
        .scan_in    (9'b0),
        .scan_out   (scan_out)
    );

    // Detection of one defect on one die, each defect in a cell of its own
    function automatic [95:0] detection(input integer defect, input integer die);
        reg [19:0] x;
        reg [19:0] y;
        begin
            x = defect * 20'd4096 + 20'd40;
            y = defect * 20'd1536 + 20'd72;
            detection = {2'b00, die[3:0], x, y, 8'd20, 8'd12, 12'd60 + defect[11:0], 4'd1, 18'd0};
        end
    endfunction

    function automatic [95:0] flush_record();
        flush_record = {2'b10, 94'd0};
    endfunction

    // Follow the resets
    // Checks start once each registered reset has had time to act.
    reg core_checked = 1'b0;
    reg report_checked = 1'b0;
    integer core_cycles = 0;
    integer report_cycles = 0;
    integer unknowns = 0;
    integer handshakes = 0;
    integer reports = 0;
    integer summaries = 0;

    // Count unknowns by output: det0_ready, det1_ready, rpt_tvalid, rpt_tlast, rpt_tdata
    integer unknown_count [0:4];
    integer unknown_first [0:4];
    integer unknown_last [0:4];

    task automatic unknown(input integer output_index, input integer cycle);
        begin
            if (unknowns < 5) begin
                $display("xcheck: %0s unknown at %0t, cycle %0d", output_name(output_index), $realtime, cycle);
            end
            if (unknown_count[output_index] == 0) begin
                unknown_first[output_index] = cycle;
            end
            unknown_count[output_index] = unknown_count[output_index] + 1;
            unknown_last[output_index] = cycle;
            unknowns = unknowns + 1;
        end
    endtask

    function automatic [8*10-1:0] output_name(input integer output_index);
        case (output_index)
            0: output_name = "det0_ready";
            1: output_name = "det1_ready";
            2: output_name = "rpt_tvalid";
            3: output_name = "rpt_tlast";
            default: output_name = "rpt_tdata";
        endcase
    endfunction

    // Sample the outputs in the middle of every cycle of their clock
    always @(negedge core_clk) begin
        core_cycles = core_cycles + 1;
        if (core_checked) begin
            if ($isunknown(det0_ready)) unknown(0, core_cycles);
            if ($isunknown(det1_ready)) unknown(1, core_cycles);
        end
    end

    always @(negedge rpt_clk) begin
        report_cycles = report_cycles + 1;
        if (report_checked) begin
            if ($isunknown(rpt_tvalid)) unknown(2, report_cycles);
            if ($isunknown(rpt_tlast)) unknown(3, report_cycles);
            if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata)) unknown(4, report_cycles);
        end
    end

    // Count the stream and vary its back-pressure
    always @(posedge rpt_clk) begin
        if (report_checked && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
            if (rpt_tlast === 1'b1) begin
                summaries = summaries + 1;
            end else begin
                reports = reports + 1;
            end
        end
        rpt_tready <= ($urandom % 4) != 0;
    end

    // Feed both lanes
    // Each defect is sent on every die in turn, so each one is confirmed once.
    integer sent0 = 0;
    integer sent1 = 0;
    integer total = DEFECTS * DIES;
    reg     traffic = 1'b0;
    reg     flushing = 1'b0;

    always @(posedge core_clk) begin
        if (det0_valid && det0_ready === 1'b1) begin
            handshakes = handshakes + 1;
        end
        if (det1_valid && det1_ready === 1'b1) begin
            handshakes = handshakes + 1;
        end
        if (!det0_valid || det0_ready === 1'b1) begin
            det0_valid <= 1'b0;
            if (traffic && sent0 < total / 2 && ($urandom % 3) != 0) begin
                det0_valid <= 1'b1;
                det0_data  <= detection((2 * sent0) % DEFECTS, (2 * sent0) / DEFECTS);
                sent0 = sent0 + 1;
            end else if (flushing) begin
                det0_valid <= 1'b1;
                det0_data  <= flush_record();
                flushing = 1'b0;
            end
        end
        if (!det1_valid || det1_ready === 1'b1) begin
            det1_valid <= 1'b0;
            if (traffic && sent1 < total / 2 && ($urandom % 3) != 0) begin
                det1_valid <= 1'b1;
                det1_data  <= detection((2 * sent1 + 1) % DEFECTS, (2 * sent1 + 1) / DEFECTS);
                sent1 = sent1 + 1;
            end
        end
    end

    // Report the outputs and end the run
    task automatic finish_run(input integer timed_out);
        integer index;
        begin
            $display("xcheck: %0d core cycles, %0d handshakes, %0d reports and %0d summaries taken, %0d unknowns",
                     core_cycles, handshakes, reports, summaries, unknowns);
            for (index = 0; index < 5; index = index + 1) begin
                if (unknown_count[index] != 0) begin
                    $display("xcheck: %0s unknown in %0d cycles of its clock, from cycle %0d to %0d",
                             output_name(index), unknown_count[index], unknown_first[index], unknown_last[index]);
                end
            end
            if (timed_out != 0) begin
                $error("xcheck: the traffic did not finish");
                $display("XCHECK FAIL");
            end else if (unknowns != 0) begin
                $error("xcheck: %0d unknown outputs after reset", unknowns);
                $display("XCHECK FAIL");
            end else if (reports != DEFECTS || summaries != 1) begin
                $error("xcheck: expected %0d reports and one summary", DEFECTS);
                $display("XCHECK FAIL");
            end else begin
                $display("XCHECK PASS");
            end
            $finish;
        end
    endtask

    integer index;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        for (index = 0; index < 5; index = index + 1) begin
            unknown_count[index] = 0;
        end
        $display("xcheck: applying both resets from an unknown start");
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b0;
        rpt_rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        core_checked = 1'b1;
        report_checked = 1'b1;
        $display("xcheck: checking every cycle from %0t", $realtime);
        repeat (RESET_CYCLES) @(negedge core_clk);
        rpt_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Wait for the table clear to open the lanes
        wait (det0_ready === 1'b1 && det1_ready === 1'b1);
        $display("xcheck: lanes open at %0t", $realtime);
        traffic = 1'b1;
        wait (sent0 + sent1 == total);
        repeat (100) @(posedge core_clk);
        $display("xcheck: %0d detections sent, flushing", sent0 + sent1);
        flushing = 1'b1;
        repeat (TRAFFIC_CYCLES - 600) @(posedge core_clk);

        finish_run(0);
    end

    // Stop a run that hangs
    initial begin
        #(2.0 * CORE_HALF * (TRAFFIC_CYCLES + 2000));
        $display("xcheck: watchdog, %0d of %0d detections sent", sent0 + sent1, total);
        finish_run(1);
    end

endmodule
