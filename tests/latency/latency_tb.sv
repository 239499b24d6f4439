// Bucket write latency bench

`timescale 1ns / 1ps

`ifndef ZAFFRE_RDA_BANK_COUNT
`define ZAFFRE_RDA_BANK_COUNT 3
`endif

module latency_tb;

    localparam BANK_COUNT = `ZAFFRE_RDA_BANK_COUNT;
    localparam LIMIT = 12;
    localparam SINGLE_COUNT = 16;
    localparam PAIRED_ROWS = 4;
    localparam PAIRED_COUNT = 64;
    localparam WATCHDOG = 20000;

    reg         core_clk = 1'b0;
    reg         rpt_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         rpt_rst_n = 1'b0;
    reg         det0_valid = 1'b0;
    reg  [95:0] det0_data = 96'b0;
    wire        det0_ready;
    reg         det1_valid = 1'b0;
    reg  [95:0] det1_data = 96'b0;
    wire        det1_ready;
    wire        rpt_tvalid;
    wire [63:0] rpt_tdata;
    wire        rpt_tlast;
    wire [8:0]  scan_out;

    always #4.35 core_clk = ~core_clk;
    always #5.0 rpt_clk = ~rpt_clk;

    zaffre_rda #(
        .BANK_COUNT (BANK_COUNT)
    ) dut (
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
        .rpt_tready (1'b1),
        .scan_en    (1'b0),
        .scan_in    (9'b0),
        .scan_out   (scan_out)
    );

    // Hash of a detection with reset configuration (origins 0, shift 0, seed 0)
    function automatic [16:0] record_key(input [95:0] data);
        reg [12:0] cell_x;
        reg [12:0] cell_y;
        begin
            cell_x = data[89:77];
            cell_y = data[69:57];
            record_key = {cell_y[12:4], cell_x[12:5]};
        end
    endfunction

    function automatic [8:0] record_bucket(input [95:0] data);
        reg [12:0] cell_x;
        reg [12:0] cell_y;
        reg [16:0] key;
        reg [8:0]  mix;
        begin
            cell_x = data[89:77];
            cell_y = data[69:57];
            key = {cell_y[12:4], cell_x[12:5]};
            mix = key[8:0] ^ {1'b0, key[16:9]};
            record_bucket = {cell_y[3:0], cell_x[4:0]} ^ mix;
        end
    endfunction

    function automatic integer record_bank(input [95:0] data);
        reg [25:0] cell_bits;
        reg [7:0]  fold;
        begin
            cell_bits = {data[69:57], data[89:77]};
            fold = cell_bits[7:0] ^ cell_bits[15:8] ^ cell_bits[23:16] ^ {6'b0, cell_bits[25:24]};
            record_bank = fold % BANK_COUNT;
        end
    endfunction

    // Detection on die 0 in cell (cx, cy), a 4 by 4 pixel box inside its first bin
    function automatic [95:0] detection(input integer cell_x, input integer cell_y);
        reg [19:0] x;
        reg [19:0] y;
        begin
            x = cell_x * 128 + 8;
            y = cell_y * 128 + 8;
            detection = {2'b00, 4'd0, x, y, 8'd4, 8'd4, 12'd10, 4'd0, 18'd0};
        end
    endfunction

    // Cycle count and handshake record
    integer cycle = 0;
    integer handshake_cycle [0:BANK_COUNT-1][0:511];
    reg [16:0] expected_key [0:BANK_COUNT-1][0:511];
    integer accepted = 0;
    integer paired_edges = 0;
    integer written = 0;
    integer unexpected = 0;
    integer late = 0;
    integer worst = 0;
    integer best = 1000;
    reg     took0 = 1'b0;
    reg     took1 = 1'b0;
    reg     failed = 1'b0;
    reg     chosen [0:BANK_COUNT-1][0:511];
    reg [95:0] lane0_cells [0:PAIRED_COUNT-1];
    reg [95:0] lane1_cells [0:PAIRED_COUNT-1];
    integer lane0_count;
    integer lane1_count;

    initial begin
        for (int b = 0; b < BANK_COUNT; b++) begin
            for (int i = 0; i < 512; i++) begin
                handshake_cycle[b][i] = -1;
                chosen[b][i] = 1'b0;
            end
        end
    end

    task automatic note_handshake(input integer lane, input [95:0] data);
        integer bank;
        integer bucket;
        begin
            bank = record_bank(data);
            bucket = record_bucket(data);
            if (handshake_cycle[bank][bucket] >= 0) begin
                $display("latency: FAIL, bench sent two records to bank %0d bucket %0d", bank, bucket);
                failed = 1'b1;
            end
            handshake_cycle[bank][bucket] = cycle;
            expected_key[bank][bucket] = record_key(data);
            accepted = accepted + 1;
        end
    endtask

    always @(posedge core_clk) begin
        took0 = det0_valid && det0_ready;
        took1 = det1_valid && det1_ready;
        if (took0) begin
            note_handshake(0, det0_data);
        end
        if (took1) begin
            note_handshake(1, det1_data);
        end
        if (took0 && took1) begin
            paired_edges = paired_edges + 1;
        end
        cycle <= cycle + 1;
    end

    // Watch both macros of every bank on the edge that samples their write
    genvar g;
    generate
        for (g = 0; g < BANK_COUNT; g = g + 1) begin : watch
            wire        hi_en = dut.gen_bank[g].u_mem_hi.wr_en;
            wire        lo_en = dut.gen_bank[g].u_mem_lo.wr_en;
            wire [8:0]  hi_addr = dut.gen_bank[g].u_mem_hi.wr_addr;
            wire [8:0]  lo_addr = dut.gen_bank[g].u_mem_lo.wr_addr;
            wire [63:0] word = {dut.gen_bank[g].u_mem_hi.wr_data, dut.gen_bank[g].u_mem_lo.wr_data};

            always @(posedge core_clk) begin
                if (hi_en !== lo_en || (hi_en && hi_addr !== lo_addr)) begin
                    $display("latency: FAIL, bank %0d macros written apart at cycle %0d", g, cycle);
                    failed = 1'b1;
                end
                if (hi_en === 1'b1 && accepted > 0) begin
                    if (handshake_cycle[g][hi_addr] < 0) begin
                        $display("latency: FAIL, bank %0d bucket %0d written with no record pending at cycle %0d",
                                 g, hi_addr, cycle);
                        unexpected = unexpected + 1;
                        failed = 1'b1;
                    end else begin
                        check_write(g, hi_addr, word);
                    end
                end
            end
        end
    endgenerate

    task automatic check_write(input integer bank, input [8:0] bucket, input [63:0] word);
        integer latency;
        begin
            latency = cycle - handshake_cycle[bank][bucket];
            if (word[27:11] !== expected_key[bank][bucket] || word[51:36] !== 16'h0001) begin
                $display("latency: FAIL, bank %0d bucket %0d written with key %h dies %h", bank, bucket,
                         word[27:11], word[51:36]);
                failed = 1'b1;
            end
            if (latency > LIMIT) begin
                $display("latency: FAIL, bank %0d bucket %0d written %0d cycles after its handshake",
                         bank, bucket, latency);
                late = late + 1;
                failed = 1'b1;
            end
            if (latency > worst) begin
                worst = latency;
            end
            if (latency < best) begin
                best = latency;
            end
            handshake_cycle[bank][bucket] = -1;
            written = written + 1;
        end
    endtask

    // Lane drivers change inputs on the falling edge only
    task automatic send0(input [95:0] data);
        begin
            det0_valid = 1'b1;
            det0_data = data;
            @(negedge core_clk);
            while (!took0) begin
                @(negedge core_clk);
            end
            det0_valid = 1'b0;
        end
    endtask

    task automatic send1(input [95:0] data);
        begin
            det1_valid = 1'b1;
            det1_data = data;
            @(negedge core_clk);
            while (!took1) begin
                @(negedge core_clk);
            end
            det1_valid = 1'b0;
        end
    endtask

    integer pending;

    initial begin
        // Reset both domains
        $display("latency: reset, %0d banks", BANK_COUNT);
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        rpt_rst_n = 1'b1;

        // Wait for the table clear
        while (!(det0_ready && det1_ready)) begin
            @(negedge core_clk);
            if (cycle > WATCHDOG) begin
                $display("latency: FAIL, lanes never opened");
                $fatal(1);
            end
        end
        $display("latency: lanes open at cycle %0d", cycle);

        // Send single detections with idle gaps
        for (int n = 0; n < SINGLE_COUNT; n++) begin
            send0(detection(n, 0));
            repeat (20) @(negedge core_clk);
        end
        $display("latency: %0d single detections sent, %0d written", SINGLE_COUNT, written);

        // Send two detections a cycle, the lanes always on different banks
        lane0_count = 0;
        lane1_count = 0;
        for (int row = 1; row <= PAIRED_ROWS * 2 && lane1_count < PAIRED_COUNT; row++) begin
            for (int column = 0; column < 64 && lane1_count < PAIRED_COUNT; column++) begin
                integer bank;
                reg [8:0] bucket;
                bank = record_bank(detection(column, row));
                bucket = record_bucket(detection(column, row));
                if (!chosen[bank][bucket]) begin
                    if (lane0_count < PAIRED_COUNT && bank == lane0_count % BANK_COUNT) begin
                        chosen[bank][bucket] = 1'b1;
                        lane0_cells[lane0_count] = detection(column, row);
                        lane0_count = lane0_count + 1;
                    end else if (lane1_count < lane0_count && bank == (lane1_count + 1) % BANK_COUNT) begin
                        chosen[bank][bucket] = 1'b1;
                        lane1_cells[lane1_count] = detection(column, row);
                        lane1_count = lane1_count + 1;
                    end
                end
            end
        end
        if (lane0_count != PAIRED_COUNT || lane1_count != PAIRED_COUNT) begin
            $display("latency: FAIL, found %0d and %0d paired cells, wanted %0d", lane0_count, lane1_count, PAIRED_COUNT);
            failed = 1'b1;
        end
        fork
            begin
                for (int n = 0; n < lane0_count; n++) begin
                    send0(lane0_cells[n]);
                end
            end
            begin
                for (int n = 0; n < lane1_count; n++) begin
                    send1(lane1_cells[n]);
                end
            end
        join
        repeat (4 * LIMIT) @(negedge core_clk);
        $display("latency: paired detections sent, %0d accepted, %0d written, %0d edges took both lanes",
                 accepted, written, paired_edges);

        // Report every record still unwritten
        pending = 0;
        for (int b = 0; b < BANK_COUNT; b++) begin
            for (int i = 0; i < 512; i++) begin
                if (handshake_cycle[b][i] >= 0) begin
                    $display("latency: FAIL, bank %0d bucket %0d never written", b, i);
                    pending = pending + 1;
                end
            end
        end

        $display("latency: %0d records, %0d written, worst %0d cycles, best %0d cycles, limit %0d",
                 accepted, written, worst, best, LIMIT);
        if (failed || pending != 0 || late != 0 || unexpected != 0 || written != accepted || accepted == 0) begin
            $display("latency: FAIL");
            $fatal(1);
        end
        $display("latency: PASS");
        $finish;
    end

    // Stop a hung run
    always @(posedge core_clk) begin
        if (cycle > WATCHDOG) begin
            $display("latency: FAIL, watchdog at cycle %0d", cycle);
            $fatal(1);
        end
    end

endmodule
