// Zaffre-RDA top-level testbench

`timescale 1ns / 1ps

module zaffre_rda_tb;

    import rda_model_pkg::*;

    // Clocks and resets
    real  core_period = 8.7;
    real  rpt_period = 10.0;
    logic core_clk = 1'b0;
    logic rpt_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rpt_rst_n = 1'b0;

    // Design ports
    logic        det0_valid = 1'b0;
    logic [95:0] det0_data = '0;
    wire         det0_ready;
    logic        det1_valid = 1'b0;
    logic [95:0] det1_data = '0;
    wire         det1_ready;
    wire         rpt_tvalid;
    wire  [63:0] rpt_tdata;
    wire         rpt_tlast;
    logic        rpt_tready = 1'b0;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;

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
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    rda_model      model;
    rda_scoreboard board;

    string       test_name = "workload";
    int          seed = 1;
    int          watchdog_cycles = 0;
    bit          failed = 0;

    // Random numbers that repeat in every simulator
    logic [31:0] random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        logic [31:0] value;
        value = random_state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state = value;
        return value;
    endfunction

    function automatic int pick(int range);
        return int'(next_random() % range);
    endfunction

    logic [31:0] ready_state = 32'h0bad_cafe;

    function automatic int pick_ready(int range);
        logic [31:0] value;
        value = ready_state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        ready_state = value;
        return int'(value % range);
    endfunction

    // Stop at the first mismatch
    task automatic fail(string message);
        failed = 1;
        $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
        $fatal(1, "BENCH FAIL %s", message);
    endtask

    // Core clock from the period argument, report clock at 10 ns
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #(1.3);
        forever #(rpt_period / 2.0) rpt_clk = ~rpt_clk;
    end

    // Lane driver state
    logic [95:0] lane0_queue [$];
    logic [95:0] lane1_queue [$];
    bit          lane0_held = 0;
    bit          lane1_held = 0;
    int          lane_gap_percent = 0;
    bit          pair_pending = 0;
    logic [95:0] pair_record0 = '0;
    logic [95:0] pair_record1 = '0;
    bit          pair_presented = 0;
    bit          lanes_enabled = 0;

    // Edge counters
    longint      core_cycle = 0;
    longint      rpt_cycle = 0;
    longint      accepted [2] = '{0, 0};
    longint      accepted_detections = 0;
    longint      last_flush_edge = -1000;
    longint      reset_release_edge = -1000;
    longint      first_ready_edge = -1;
    longint      first_handshake_edge = -1;
    bit          core_in_reset = 0;
    bit          core_reset_seen = 0;
    bit          core_reset_low_before = 0;
    bit          watch_first_ready = 0;
    int          pair_edges = 0;

    // Report side state
    int          tready_percent = 100;
    bit          tready_low = 1;
    bit          stream_started = 0;
    bit          rpt_reset_low_before = 0;
    bit          rpt_reset_all_lost = 0;
    bit          rpt_in_reset = 0;
    bit          stall_previous = 0;
    logic [63:0] data_previous = '0;
    logic        last_previous = 1'b0;
    longint      rpt_release_edge = -1;
    longint      first_transfer_edge = -1;
    longint      received_words = 0;

    initial begin
        model = new();
        board = new();
    end

    // Present records on the falling edge, from each lane's queue
    always @(negedge core_clk) begin
        if (lanes_enabled) begin
            if (pair_pending && !lane0_held && !lane1_held && lane0_queue.size() == 0 &&
                lane1_queue.size() == 0 && det0_ready === 1'b1 && det1_ready === 1'b1) begin
                lane0_queue.push_back(pair_record0);
                lane1_queue.push_back(pair_record1);
                pair_pending = 0;
                pair_presented = 1;
                det0_valid = 1'b1;
                det0_data = pair_record0;
                lane0_held = 1;
                det1_valid = 1'b1;
                det1_data = pair_record1;
                lane1_held = 1;
            end
            if (!lane0_held) begin
                if (lane0_queue.size() > 0 &&
                    (lane_gap_percent == 0 || pick(100) >= lane_gap_percent)) begin
                    det0_valid = 1'b1;
                    det0_data = lane0_queue[0];
                    lane0_held = 1;
                end else begin
                    det0_valid = 1'b0;
                    det0_data = {next_random(), next_random(), next_random()};
                end
            end
            if (!lane1_held) begin
                if (lane1_queue.size() > 0 &&
                    (lane_gap_percent == 0 || pick(100) >= lane_gap_percent)) begin
                    det1_valid = 1'b1;
                    det1_data = lane1_queue[0];
                    lane1_held = 1;
                end else begin
                    det1_valid = 1'b0;
                    det1_data = {next_random(), next_random(), next_random()};
                end
            end
        end
    end

    // Watch the lanes on the rising edge and feed the model
    always @(posedge core_clk) begin
        bit          take0;
        bit          take1;
        bit          flush_taken;
        logic [95:0] data0;
        logic [95:0] data1;
        core_cycle++;
        take0 = lane0_held && det0_valid && det0_ready === 1'b1;
        take1 = lane1_held && det1_valid && det1_ready === 1'b1;
        data0 = det0_data;
        data1 = det1_data;

        // Check readies once reset has acted
        if (core_reset_seen) begin
            if (det0_ready !== 1'b0 && det0_ready !== 1'b1)
                fail("det0_ready unknown");
            if (det1_ready !== 1'b0 && det1_ready !== 1'b1)
                fail("det1_ready unknown");
            if (core_reset_low_before && (det0_ready !== 1'b0 || det1_ready !== 1'b0))
                fail("ready high on an edge after the core reset was sampled");
            if (core_rst_n === 1'b1 && core_cycle < reset_release_edge + 512 &&
                (det0_ready === 1'b1 || det1_ready === 1'b1))
                fail($sformatf("ready high %0d edges after the core reset, inside the table clear",
                               core_cycle - reset_release_edge));
            if (core_cycle <= last_flush_edge + 512 && (det0_ready === 1'b1 || det1_ready === 1'b1))
                fail($sformatf("ready high %0d edges after a flush handshake",
                               core_cycle - last_flush_edge));
        end

        if (core_rst_n !== 1'b1) begin
            // A handshake on the edge that samples the reset is lost with the rest
            if (!core_reset_low_before) begin
                model.reset();
                board.core_reset();
                core_reset_seen = 1;
            end
            core_reset_low_before = 1;
            core_in_reset = 1;
            if (take0) begin
                void'(lane0_queue.pop_front());
                lane0_held = 0;
            end
            if (take1) begin
                void'(lane1_queue.pop_front());
                lane1_held = 0;
            end
            pair_presented = 0;
        end else begin
            if (core_reset_low_before) begin
                reset_release_edge = core_cycle;
                watch_first_ready = 1;
                first_ready_edge = -1;
                first_handshake_edge = -1;
            end
            core_reset_low_before = 0;
            core_in_reset = 0;
            if (watch_first_ready && (det0_ready === 1'b1 || det1_ready === 1'b1)) begin
                watch_first_ready = 0;
                first_ready_edge = core_cycle;
            end
            if ((take0 || take1) && first_handshake_edge < 0)
                first_handshake_edge = core_cycle;
            if (pair_presented) begin
                pair_presented = 0;
                if (take0 && take1)
                    pair_edges++;
                else
                    fail("records presented together were not taken on one edge");
            end
            flush_taken = 0;
            if (take0) begin
                void'(lane0_queue.pop_front());
                lane0_held = 0;
                accepted[0]++;
                if (data0[95:94] == 2'b00)
                    accepted_detections++;
                if (data0[95:94] == 2'b10)
                    flush_taken = 1;
            end
            if (take1) begin
                void'(lane1_queue.pop_front());
                lane1_held = 0;
                accepted[1]++;
                if (data1[95:94] == 2'b00)
                    accepted_detections++;
                if (data1[95:94] == 2'b10)
                    flush_taken = 1;
            end
            if (take0 || take1) begin
                model.accept_edge(take0, data0, take1, data1);
                board.collect(model);
            end
            if (flush_taken)
                last_flush_edge = core_cycle;
        end
    end

    // Report consumer
    always @(negedge rpt_clk) begin
        if (tready_low)
            rpt_tready = 1'b0;
        else if (tready_percent >= 100)
            rpt_tready = 1'b1;
        else
            rpt_tready = (pick_ready(100) < tready_percent);
    end

    // Check and score the report stream
    always @(posedge rpt_clk) begin
        bit transfer;
        rpt_cycle++;
        if (rpt_rst_n !== 1'b1) begin
            if (stream_started && rpt_reset_low_before && rpt_tvalid !== 1'b0)
                fail("rpt_tvalid high on an edge after the report reset was sampled");
            if (!rpt_reset_low_before) begin
                if (stream_started)
                    board.report_reset(rpt_reset_all_lost);
                stream_started = 1;
            end
            rpt_reset_low_before = 1;
            rpt_in_reset = 1;
            stall_previous = 0;
        end else begin
            if (rpt_reset_low_before)
                rpt_release_edge = rpt_cycle;
            rpt_reset_low_before = 0;
            rpt_in_reset = 0;
            if (stream_started) begin
                if (rpt_tvalid !== 1'b0 && rpt_tvalid !== 1'b1)
                    fail("rpt_tvalid unknown");
                if (stall_previous && (rpt_tvalid !== 1'b1 || rpt_tdata !== data_previous ||
                                       rpt_tlast !== last_previous))
                    fail($sformatf("report word changed before its handshake: %016h to valid %b %016h",
                                   data_previous, rpt_tvalid, rpt_tdata));
                transfer = rpt_tvalid === 1'b1 && rpt_tready === 1'b1;
                if (transfer) begin
                    if ($isunknown(rpt_tdata) || $isunknown(rpt_tlast))
                        fail("unknown bits in a report word");
                    received_words++;
                    if (first_transfer_edge < 0)
                        first_transfer_edge = rpt_cycle;
                    if (!board.receive(rpt_tdata, rpt_tlast))
                        fail(board.error);
                    if (rpt_tlast === 1'b1)
                        $display("[%0t] %s: summary with %0d dropped after %0d reports", $time, test_name,
                                 rpt_tdata[15:0], board.received_reports);
                end
                stall_previous = rpt_tvalid === 1'b1 && rpt_tready !== 1'b1;
                data_previous = rpt_tdata;
                last_previous = rpt_tlast;
            end
        end
    end

    // Stop a run that hangs
    initial begin
        wait (watchdog_cycles > 0);
        while (core_cycle < longint'(watchdog_cycles))
            @(posedge core_clk);
        fail($sformatf("watchdog after %0d core cycles", core_cycle));
    end

    // Helpers

    int found_x [$];
    int found_y [$];

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic rpt_cycles(int count);
        repeat (count) @(posedge rpt_clk);
    endtask

    task automatic send(int lane, logic [95:0] record);
        if (lane == 0)
            lane0_queue.push_back(record);
        else
            lane1_queue.push_back(record);
    endtask

    // Present two records so that both are taken on one edge
    task automatic send_pair(logic [95:0] record0, logic [95:0] record1);
        int waited;
        pair_record0 = record0;
        pair_record1 = record1;
        pair_pending = 1;
        waited = 0;
        while (pair_pending || pair_presented) begin
            @(posedge core_clk);
            waited++;
            if (waited > 5000)
                fail($sformatf("lanes never ready together, ready %b %b, queues %0d %0d, held %0d %0d",
                               det0_ready, det1_ready, lane0_queue.size(), lane1_queue.size(),
                               lane0_held, lane1_held));
        end
    endtask

    task automatic wait_lanes_empty(int limit = 20000);
        int waited;
        waited = 0;
        while (lane0_queue.size() != 0 || lane1_queue.size() != 0 || pair_pending) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit)
                fail($sformatf("lanes still hold %0d and %0d records", lane0_queue.size(),
                               lane1_queue.size()));
        end
    endtask

    // Let every accepted record finish
    task automatic settle(int cycles = 400);
        wait_lanes_empty();
        core_cycles(cycles);
        model.settle();
    endtask

    // Chain new defects into empty buckets of bank 0 until the pool is full
    task automatic fill_pool(int first_bucket, int first_key);
        int bucket;
        bucket = first_bucket;
        while (model.pool_used < POOL_ENTRIES) begin
            if (model.buckets[0][bucket].dies == 16'd0) begin
                int room;
                room = POOL_ENTRIES - model.pool_used;
                find_colliding(0, bucket, model.live_seed, 5, first_key + bucket * 16);
                send(bucket % 2, defect_at(found_x[0], found_y[0]).record(0, 1));
                for (int i = 1; i < 5 && i <= room; i++)
                    send(bucket % 2, defect_at(found_x[i], found_y[i]).record(1, 1));
                wait_lanes_empty();
            end
            bucket = (bucket + 1) % BUCKETS;
        end
        wait_lanes_empty();
    endtask

    task automatic wait_ready(int limit = 3000);
        int waited;
        waited = 0;
        while (det0_ready !== 1'b1 || det1_ready !== 1'b1) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit)
                fail("lanes did not open");
        end
    endtask

    // Wait until every expected word has left the stream
    task automatic wait_reports(int limit = 30000);
        int waited;
        waited = 0;
        while (board.outstanding() != 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit)
                fail($sformatf("%0d words never came out, first %s", board.outstanding(),
                               board.first_outstanding()));
        end
    endtask

    task automatic flush(int lane);
        send(lane, flush_record());
    endtask

    task automatic set_register(int lane, int address, logic [39:0] value);
        send(lane, config_record(address, value));
    endtask

    // Apply a core reset with the lanes left as they are
    task automatic pulse_core_reset(int cycles);
        longint start_edge;
        start_edge = core_cycle;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        wait (reset_release_edge > start_edge);
    endtask

    // Raise rpt_tready on the first edge after the reset when asked
    task automatic pulse_report_reset(int cycles, bit all_lost, bit open_after = 0);
        rpt_reset_all_lost = all_lost;
        @(negedge rpt_clk);
        rpt_rst_n = 1'b0;
        repeat (cycles - 1) @(negedge rpt_clk);
        @(posedge rpt_clk);
        if (open_after) begin
            tready_low = 0;
            tready_percent = 100;
            first_transfer_edge = -1;
        end
        @(negedge rpt_clk);
        rpt_rst_n = 1'b1;
        @(posedge rpt_clk);
        if (open_after && rpt_tready !== 1'b1)
            fail("rpt_tready low on the first edge after the report reset");
    endtask

    // Both resets, then wait for the table clear
    task automatic start_design();
        core_rst_n = 1'b0;
        rpt_rst_n = 1'b0;
        core_cycles(8);
        @(negedge rpt_clk);
        rpt_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        lanes_enabled = 1;
        tready_low = 0;
        wait_ready();
        @(negedge core_clk);
        $display("[%0t] %s: lanes open %0d edges after reset", $time, test_name,
                 first_ready_edge - reset_release_edge);
    endtask

    task automatic finish_test();
        lane_gap_percent = 0;
        flush(0);
        wait_lanes_empty();
        tready_low = 0;
        tready_percent = 100;
        wait_reports();
        core_cycles(300);
        if (board.outstanding() != 0)
            fail($sformatf("%0d words still owed", board.outstanding()));
        if (model.drop_order_open)
            fail("the run let banks compete for the last pool entries, so its drops depend on timing");
        $display("[%0t] %s: model %s", $time, test_name, model.statistics());
        $display("[%0t] %s: stream %0d reports and %0d summaries checked, %0d core cycles",
                 $time, test_name, board.received_reports, board.received_summaries, core_cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // Cells that share one bank and bucket under a seed
    function automatic void find_colliding(int bank, int bucket, logic [15:0] seed, int count,
                                           int first_key);
        found_x.delete();
        found_y.delete();
        for (int key = first_key; found_x.size() < count && key < first_key + 4096; key++) begin
            logic [25:0] cell_bits;
            cell_bits = cell_of(17'(key), 9'(bucket), seed);
            if (cell_bank(cell_bits[12:0], cell_bits[25:13], seed) == bank) begin
                found_x.push_back(int'(cell_bits[12:0]));
                found_y.push_back(int'(cell_bits[25:13]));
            end
        end
        if (found_x.size() < count)
            $fatal(1, "BENCH FAIL no %0d cells share bank %0d bucket %0d", count, bank, bucket);
    endfunction

    // Cells of one bank with buckets unused so far
    bit bucket_used [BANK_COUNT][BUCKETS];

    function automatic void clear_used();
        for (int b = 0; b < BANK_COUNT; b++) begin
            for (int i = 0; i < BUCKETS; i++)
                bucket_used[b][i] = 0;
        end
    endfunction

    function automatic void find_spread(int bank, logic [15:0] seed, int count, int row);
        found_x.delete();
        found_y.delete();
        for (int x = 0; found_x.size() < count && x < 8192; x++) begin
            int b;
            int i;
            b = cell_bank(13'(x), 13'(row), seed);
            i = int'(cell_bucket(13'(x), 13'(row), seed));
            if (b == bank && !bucket_used[b][i]) begin
                bucket_used[b][i] = 1;
                found_x.push_back(x);
                found_y.push_back(row);
            end
        end
        if (found_x.size() < count)
            $fatal(1, "BENCH FAIL row %0d holds no %0d free buckets of bank %0d", row, count, bank);
    endfunction

    function automatic rda_defect defect_at(int x, int y, int low_x = 1, int low_y = 1,
                                            int ext_x = 0, int ext_y = 0);
        rda_defect defect;
        defect = new(x, y, low_x, low_y, ext_x, ext_y);
        return defect;
    endfunction

    // The same detection seen on another die
    function automatic logic [95:0] other_die(logic [95:0] record, int step);
        logic [95:0] moved;
        moved = record;
        moved[93:90] = record[93:90] + 4'(step);
        return moved;
    endfunction

    // Allocate pool entries in bank 2 until the pool holds at least a count
    task automatic grow_pool(int count, int first_bucket, int first_key);
        int bucket;
        bucket = first_bucket;
        while (model.pool_used < count) begin
            if (model.buckets[2][bucket].dies == 16'd0) begin
                find_colliding(2, bucket, model.live_seed, 5, first_key + bucket * 16);
                for (int i = 0; i < 5; i++)
                    send(bucket % 2, defect_at(found_x[i], found_y[i]).record(0, 1));
                wait_lanes_empty();
            end
            bucket = (bucket + 1) % BUCKETS;
        end
    endtask

    // Up to four chains of one bank pending at once, stale records for some of them, and a
    // second allocation on a chain that is still listed, all behind long walks of the other banks
    task automatic pending_chains(int bank, int first_bucket, int first_key);
        rda_defect walkers [$];
        rda_defect bases [$];
        rda_defect fresh [$];
        rda_defect again [$];
        rda_defect extra [$];

        // Five-deep chains in the other banks, walked to their far end
        for (int other = 0; other < BANK_COUNT; other++) begin
            if (other != bank) begin
                find_colliding(other, first_bucket, model.live_seed, 5, first_key + other * 300);
                for (int i = 0; i < 5; i++)
                    send(1, defect_at(found_x[i], found_y[i]).record(0, 5));
                walkers.push_back(defect_at(found_x[1], found_y[1]));
            end
        end

        // Four buckets of the bank, each holding one entry
        for (int i = 0; i < 4; i++) begin
            find_colliding(bank, first_bucket + 1 + i, model.live_seed, 4, first_key + 1000 + i * 300);
            bases.push_back(defect_at(found_x[0], found_y[0]));
            fresh.push_back(defect_at(found_x[1], found_y[1]));
            again.push_back(defect_at(found_x[2], found_y[2]));
            extra.push_back(defect_at(found_x[3], found_y[3]));
            send(0, bases[i].record(0, 5));
        end
        wait_lanes_empty();
        core_cycles(60);
        $display("[%0t] chain: pending chains in bank %0d, pool holds %0d", $time, bank, model.pool_used);

        // Two new defects, each followed at once by its next die
        for (int i = 0; i < 40; i++)
            send(1, walkers[i % walkers.size()].record(1 + i % 15, 5));
        core_cycles(4);
        send(0, fresh[0].record(0, 10));
        send(0, fresh[0].record(1, 11));
        send(0, fresh[1].record(0, 12));
        send(0, fresh[1].record(1, 13));
        wait_lanes_empty();
        core_cycles(60);

        // Three new defects, then the second one again before its link can arrive
        for (int i = 0; i < 40; i++)
            send(1, walkers[i % walkers.size()].record(i % 16, 5));
        core_cycles(4);
        send(0, again[0].record(0, 14));
        send(0, again[1].record(0, 15));
        send(0, again[2].record(0, 16));
        send(0, again[1].record(1, 17));
        wait_lanes_empty();
        core_cycles(60);

        // Four allocations on four buckets, then a second one on each of two listed chains
        for (int i = 0; i < 40; i++)
            send(1, walkers[i % walkers.size()].record((i + 3) % 16, 5));
        core_cycles(4);
        send(0, fresh[2].record(0, 18));
        send(0, fresh[3].record(0, 19));
        send(0, extra[0].record(0, 20));
        send(0, extra[1].record(0, 21));
        send(0, extra[2].record(0, 22));
        send(0, fresh[2].record(1, 23));
        send(0, extra[3].record(0, 24));
        send(0, fresh[3].record(1, 25));
        wait_lanes_empty();
        core_cycles(60);

        // Each new defect on three more dies, which confirms every one of them
        for (int die = 2; die < 5; die++) begin
            for (int i = 0; i < 4; i++) begin
                send(i % 2, fresh[i].record(die, 30 + die));
                send((i + 1) % 2, again[i].record(die, 40 + die));
                send(i % 2, extra[i].record(die, 50 + die));
            end
        end
        wait_lanes_empty();
    endtask

    // Rate of detections over a window of edges
    task automatic measure_rate(int settle, int window, output real rate);
        longint start_count;
        longint start_edge;
        core_cycles(settle);
        start_count = accepted_detections;
        start_edge = core_cycle;
        core_cycles(window);
        if (lane0_queue.size() == 0 && lane1_queue.size() == 0)
            fail("lanes ran dry inside the measuring window");
        rate = real'(accepted_detections - start_count) / real'(core_cycle - start_edge);
    endtask

    // Tests

    // Sustained two-lane traffic into different banks
    task automatic test_workload();
        rda_defect defects [$];
        int        visits [$];
        real       rate;
        clear_used();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 24, 40 + b);
            for (int i = 0; i < 24; i++) begin
                defects.push_back(defect_at(found_x[i], found_y[i], 1, 1, i % 3, (i / 3) % 3));
                visits.push_back(0);
            end
        end
        start_design();
        for (int step = 0; step < 3200; step++) begin
            for (int lane = 0; lane < 2; lane++) begin
                int bank;
                int index;
                int die;
                bank = (step + lane) % BANK_COUNT;
                index = (step / 4 + bank * 5) % 24;
                die = visits[bank * 24 + index] % 16;
                visits[bank * 24 + index]++;
                send(lane, defects[bank * 24 + index].record(die, pick(250)));
            end
        end
        measure_rate(300, 2000, rate);
        $display("FIGURE detections_per_cycle %0.3f", rate);
        if (rate < 2.0)
            fail($sformatf("two-lane rate %0.3f below 2.0", rate));
        wait_lanes_empty();
        finish_test();
    endtask

    // Both lanes on one bucket and one defect
    task automatic test_hot_bucket();
        rda_defect hot;
        real       rate;
        hot = defect_at(300, 17, 1, 1, 0, 0);
        start_design();
        for (int step = 0; step < 1600; step++) begin
            for (int lane = 0; lane < 2; lane++) begin
                hot.low_x = pick(2);
                hot.ext_x = 1 - hot.low_x + pick(3 - (1 - hot.low_x));
                hot.low_y = pick(2);
                hot.ext_y = 1 - hot.low_y + pick(2);
                send(lane, hot.record((step * 2 + lane) % 16, pick(250)));
            end
        end
        measure_rate(300, 2000, rate);
        $display("FIGURE hot_bucket_per_cycle %0.3f", rate);
        if (rate < 1.0)
            fail($sformatf("hot-bucket rate %0.3f below 1.0", rate));
        wait_lanes_empty();

        // One bucket hit again 1 to 4 records later, other buckets of the bank in between
        clear_used();
        find_spread(0, 16'd0, 16, 500);
        begin
            rda_defect filler [$];
            rda_defect target;
            for (int i = 4; i < 16; i++)
                filler.push_back(defect_at(found_x[i], found_y[i]));
            for (int distance = 1; distance <= 4; distance++) begin
                target = defect_at(found_x[distance - 1], found_y[distance - 1]);
                for (int die = 0; die < 4; die++) begin
                    send(0, target.record(die, 10 + die));
                    for (int k = 1; k < distance; k++)
                        send(0, filler[(die * 3 + k) % 12].record(die + k, 5));
                end
            end
            wait_lanes_empty();

            // Four in a row, then a chaining record between hits on the bucket entry
            target = defect_at(found_x[0] , found_y[0] + 1);
            for (int die = 0; die < 4; die++)
                send(0, target.record(die, 20 + die));
            find_colliding(0, 7, 16'd0, 2, 90000);
            target = defect_at(found_x[0], found_y[0]);
            send(0, target.record(0, 30));
            wait_lanes_empty();
            core_cycles(20);
            send(0, target.record(1, 31));
            send(0, defect_at(found_x[1], found_y[1]).record(0, 32));
            send(0, target.record(2, 33));
            send(0, defect_at(found_x[1], found_y[1]).record(1, 34));
            send(0, target.record(3, 35));
            send(0, defect_at(found_x[1], found_y[1]).record(2, 36));
            wait_lanes_empty();
        end
        finish_test();
    endtask

    // Chains, head insertion, allocations in flight and a hot pool entry
    task automatic test_chain();
        rda_defect group [$];
        rda_defect busy [$];
        rda_defect same_cell [$];
        rda_defect first;
        rda_defect second;
        rda_defect hot;
        real       rate;
        int        depth;
        longint    start_count;
        longint    start_edge;
        start_design();

        // Six defects in one bucket, five of them in the pool
        find_colliding(0, 5, 16'd0, 6, 1000);
        for (int i = 0; i < 6; i++)
            group.push_back(defect_at(found_x[i], found_y[i]));
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < 6; i++)
                send(i % 2, group[i].record(die, 10 + i));
        end
        wait_lanes_empty();
        $display("[%0t] chain: six defects in bank 0 bucket 5, pool holds %0d", $time, model.pool_used);

        // One cell with boxes apart, first match in chain order
        same_cell.push_back(defect_at(700, 33, 0, 0, 0, 0));
        same_cell.push_back(defect_at(700, 33, 2, 0, 0, 0));
        same_cell.push_back(defect_at(700, 33, 3, 0, 0, 0));
        for (int i = 0; i < 3; i++)
            send(0, same_cell[i].record(i, 20));
        same_cell[0].ext_x = 2;
        send(0, same_cell[0].record(3, 20));
        same_cell[1].ext_x = 1;
        send(1, same_cell[1].record(4, 20));
        same_cell[2].low_x = 2;
        send(1, same_cell[2].record(5, 20));
        wait_lanes_empty();

        // Build chains of four in the other banks to keep the pool busy
        for (int b = 1; b < BANK_COUNT; b++) begin
            find_colliding(b, 100 + b, 16'd0, 5, 4000 + b * 100);
            for (int i = 0; i < 5; i++) begin
                busy.push_back(defect_at(found_x[i], found_y[i]));
                send(0, busy[busy.size() - 1].record(0, 5));
            end
        end
        wait_lanes_empty();

        // Two new defects into one bucket back to back, behind busy pool walks
        find_colliding(0, 77, 16'd0, 3, 9000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        wait_lanes_empty();
        core_cycles(30);
        first = defect_at(found_x[1], found_y[1]);
        second = defect_at(found_x[2], found_y[2]);
        for (int i = 0; i < 40; i++)
            send(1, busy[(i % (BANK_COUNT - 1)) * 5 + 1].record(1 + i % 15, 5));
        core_cycles(6);
        send(0, first.record(0, 30));
        send(0, second.record(0, 31));
        send(0, second.record(1, 32));
        send(0, first.record(1, 33));
        send(0, second.record(2, 34));
        send(0, first.record(2, 35));
        wait_lanes_empty();

        // The same with the two allocations on one edge
        find_colliding(0, 78, 16'd0, 3, 9500);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        wait_lanes_empty();
        core_cycles(30);
        for (int i = 0; i < 40; i++)
            send(1, busy[(i % (BANK_COUNT - 1)) * 5 + 2].record(i % 16, 5));
        core_cycles(4);
        wait_lanes_empty();
        first = defect_at(found_x[1], found_y[1]);
        second = defect_at(found_x[2], found_y[2]);
        send_pair(first.record(3, 40), second.record(3, 41));
        send(0, second.record(4, 42));
        send(1, first.record(4, 43));
        send(0, first.record(5, 44));
        send(1, second.record(5, 45));
        wait_lanes_empty();

        // A new defect that reads the bucket between two link updates of its chain must start
        // at the newest head, after the bank has acknowledged the older link. A chain of six
        // makes the two allocations about fourteen cycles apart.
        for (int delay = 0; delay < 40; delay += 2) begin
            rda_defect third;
            find_colliding(0, 400 + delay, 16'd0, 10, 50000 + delay * 50);
            for (int i = 0; i < 7; i++)
                send(0, defect_at(found_x[i], found_y[i]).record(0, 1));
            wait_lanes_empty();
            core_cycles(150);
            first = defect_at(found_x[7], found_y[7]);
            second = defect_at(found_x[8], found_y[8]);
            third = defect_at(found_x[9], found_y[9]);
            send(0, first.record(0, 2));
            send(0, second.record(0, 3));
            wait (lane0_queue.size() == 0);
            core_cycles(delay);
            send(0, third.record(0, 4));
            wait_lanes_empty();
            core_cycles(40);
            for (int die = 1; die < 3; die++) begin
                send(0, second.record(die, 5));
                send(1, first.record(die, 6));
                send(0, third.record(die, 7));
            end
            wait_lanes_empty();
        end

        // Two new defects back to back behind busy walks, then each again
        find_colliding(1, 460, 16'd0, 3, 60000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        wait_lanes_empty();
        core_cycles(40);
        first = defect_at(found_x[1], found_y[1]);
        second = defect_at(found_x[2], found_y[2]);
        for (int i = 0; i < 24; i++)
            send(1, busy[(i % (BANK_COUNT - 1)) * 5 + 1].record(i % 16, 5));
        core_cycles(4);
        send(0, first.record(0, 50));
        send(0, second.record(0, 51));
        core_cycles(30);
        send(0, second.record(1, 52));
        send(0, first.record(1, 53));
        wait_lanes_empty();
        send(0, second.record(2, 54));
        send(0, first.record(2, 55));
        wait_lanes_empty();

        // One new defect twice in a row behind busy walks
        find_colliding(1, 461, 16'd0, 2, 61000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        wait_lanes_empty();
        core_cycles(40);
        first = defect_at(found_x[1], found_y[1]);
        for (int i = 0; i < 24; i++)
            send(1, busy[(i % (BANK_COUNT - 1)) * 5 + 2].record(i % 16, 5));
        core_cycles(4);
        send(0, first.record(0, 60));
        send(0, first.record(1, 61));
        wait_lanes_empty();
        core_cycles(30);
        send(0, first.record(2, 62));
        wait_lanes_empty();

        // Four new defects into one bucket on consecutive edges behind busy walks
        begin
            rda_defect four [$];
            find_colliding(1, 462, 16'd0, 5, 62000);
            send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
            wait_lanes_empty();
            core_cycles(40);
            for (int i = 1; i < 5; i++)
                four.push_back(defect_at(found_x[i], found_y[i]));
            for (int i = 0; i < 24; i++)
                send(1, busy[(i % (BANK_COUNT - 1)) * 5 + 3].record(i % 16, 5));
            core_cycles(4);
            for (int i = 0; i < 4; i++)
                send(0, four[i].record(0, 70 + i));
            wait_lanes_empty();
            for (int die = 1; die < 3; die++) begin
                for (int i = 0; i < 4; i++)
                    send(0, four[i].record(die, 70 + i));
            end
            wait_lanes_empty();
        end

        // A link update seen only through the macro, after the bypass history has aged out
        find_colliding(1, 463, 16'd0, 3, 63000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        first = defect_at(found_x[1], found_y[1]);
        second = defect_at(found_x[2], found_y[2]);
        send(0, first.record(0, 80));
        wait_lanes_empty();
        core_cycles(20);
        send(0, second.record(0, 81));
        wait_lanes_empty();
        core_cycles(20);
        send(0, first.record(1, 82));
        send(0, second.record(1, 83));
        send(0, first.record(2, 84));
        send(0, second.record(2, 85));
        wait_lanes_empty();

        // A hot defect held three hops down its chain
        find_colliding(2, 200, 16'd0, 4, 12000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        hot = defect_at(found_x[1], found_y[1]);
        send(0, hot.record(0, 2));
        send(0, defect_at(found_x[2], found_y[2]).record(0, 3));
        send(0, defect_at(found_x[3], found_y[3]).record(0, 4));
        wait_lanes_empty();
        core_cycles(60);
        depth = model.depth_of(hot.record(0, 0));
        for (int step = 0; step < 900; step++) begin
            send(0, hot.record((step * 2) % 16, pick(200)));
            send(1, hot.record((step * 2 + 1) % 16, pick(200)));
        end
        core_cycles(200);
        start_count = accepted_detections;
        start_edge = core_cycle;
        core_cycles(1000);
        if (lane0_queue.size() == 0 || lane1_queue.size() == 0)
            fail("lanes ran dry inside the pool measuring window");
        rate = real'(accepted_detections - start_count) / real'(core_cycle - start_edge);
        $display("FIGURE pool_hot_per_cycle %0.3f", rate);
        $display("[%0t] chain: hot entry %0d hops down its chain, walk bound %0.3f", $time, depth,
                 1.0 / real'(2 * depth + 2));
        if (rate < 0.9 / real'(2 * depth + 2))
            fail($sformatf("pool hot rate %0.3f below the walk rate of %0d hops", rate, depth));

        // The bypass may take this run, for which one record a cycle is stated
        if (rate < 1.0)
            $display("[%0t] chain: note: pool hot rate %0.3f is below one record a cycle", $time, rate);
        wait_lanes_empty(40000);

        // Two entries of one cell in a chain, the nearer one passed by a walk that merges into
        // the farther one. A record that overlaps both must still go to the nearer one.
        for (int depth_case = 0; depth_case < 2; depth_case++) begin
            rda_defect far;
            rda_defect near;
            rda_defect wide;
            find_colliding(2, 240 + depth_case, 16'd0, 3, 14000 + depth_case * 500);
            send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
            far = defect_at(found_x[1], found_y[1], 3, 0, 0, 0);
            near = defect_at(found_x[1], found_y[1], 0, 0, 0, 0);
            wide = defect_at(found_x[1], found_y[1], 0, 0, 3, 0);
            send(0, far.record(0, 2));
            if (depth_case == 1)
                send(0, defect_at(found_x[2], found_y[2]).record(0, 3));
            send(0, near.record(1, 4));
            wait_lanes_empty();
            core_cycles(40);
            send(0, far.record(2, 5));
            send(0, wide.record(3, 6));
            send(0, near.record(4, 7));
            wait_lanes_empty();
            core_cycles(40);
            send(0, far.record(5, 8));
            send(1, far.record(6, 9));
            wait_lanes_empty();
        end

        // Pending chains once the pool holds more than 128 entries, so that their pool indices
        // take both values of the upper bits
        settle();
        grow_pool(140, 300, 30000);
        settle();
        pending_chains(0, 150, 20000);
        pending_chains(1, 170, 24000);
        pending_chains(0, 190, 26000);
        pending_chains(2, 210, 28000);

        // No pool entry was lost: the model's free entries all allocate without a drop
        settle();
        $display("[%0t] chain: filling the %0d free pool entries", $time, POOL_ENTRIES - model.pool_used);
        fill_pool(20, 80000);
        finish_test();
    endtask

    // More chained defects in one bank than the pool holds
    task automatic test_pool_full();
        rda_defect bases [$];
        rda_defect chained [$];
        int        order [$];
        start_design();
        set_register(0, 'h12, 40'd2);
        flush(0);
        wait_lanes_empty();
        wait_ready();

        // 128 buckets of bank 0, each with a base and five chained defects
        for (int bucket = 0; bucket < 128; bucket++) begin
            find_colliding(0, bucket * 4 + 1, 16'd0, 6, 20000 + bucket * 64);
            bases.push_back(defect_at(found_x[0], found_y[0]));
            for (int i = 1; i < 6; i++)
                chained.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int i = 0; i < bases.size(); i++)
            send(i % 2, bases[i].record(0, 9));
        for (int round = 0; round < 5; round++) begin
            for (int bucket = 0; bucket < 128; bucket++)
                send((bucket + round) % 2, chained[bucket * 5 + round].record(0, 9));
        end
        wait_lanes_empty(60000);
        $display("[%0t] pool_full: pool holds %0d, %0d dropped", $time, model.pool_used, model.dropped);
        if (model.dropped != 128)
            fail("pool_full set-up did not drop 128 records");

        // A second die for every defect: the chained ones in the pool merge, the rest drop again
        for (int i = 0; i < chained.size(); i++)
            send(i % 2, chained[i].record(1, 9));
        for (int i = 0; i < bases.size(); i++)
            send(i % 2, bases[i].record(1, 9));
        wait_lanes_empty(60000);
        flush(1);
        wait_lanes_empty();
        wait_ready();
        wait_reports();

        // Exactly 512 chained after the clear, then one more
        for (int i = 0; i < bases.size(); i++)
            send(i % 2, bases[i].record(2, 9));
        for (int round = 0; round < 4; round++) begin
            for (int bucket = 0; bucket < 128; bucket++)
                send(bucket % 2, chained[bucket * 5 + round].record(2, 9));
        end
        wait_lanes_empty(60000);
        if (model.pool_used != 512 || model.dropped != 0)
            fail("pool_full refill set-up is wrong");
        send(0, chained[4].record(2, 9));
        send(1, chained[4].record(3, 9));
        send(0, chained[0].record(3, 9));
        wait_lanes_empty();

        // With the pool full, two banks on one edge: a pool entry merges, a new defect drops
        begin
            rda_defect other_base;
            rda_defect other_new;
            settle();
            find_colliding(1, 9, 16'd0, 2, 71000);
            other_base = defect_at(found_x[0], found_y[0]);
            other_new = defect_at(found_x[1], found_y[1]);
            send(1, other_base.record(0, 9));
            wait_lanes_empty();
            settle();
            send_pair(chained[1].record(4, 9), other_new.record(0, 9));
            send_pair(other_new.record(1, 9), chained[1].record(5, 9));
            wait_lanes_empty();
        end
        flush(0);
        wait_lanes_empty();
        wait_ready();

        // A chaining allocation on the edge before a flush and on the flush edge
        for (int i = 0; i < 2; i++) begin
            send(0, bases[i].record(0, 9));
            wait_lanes_empty();
            core_cycles(20);
            if (i == 0) begin
                send(0, chained[i * 5].record(0, 9));
                send(0, flush_record());
            end else begin
                send_pair(flush_record(), chained[i * 5].record(0, 9));
            end
            wait_lanes_empty();
            wait_ready();
        end

        // The free list is whole again: 512 chained without a drop, then the bucket takes a new entry
        for (int i = 0; i < bases.size(); i++)
            send(i % 2, bases[i].record(6, 9));
        for (int round = 0; round < 4; round++) begin
            for (int bucket = 0; bucket < 128; bucket++)
                send(bucket % 2, chained[bucket * 5 + round].record(6, 9));
        end
        wait_lanes_empty(60000);
        if (model.pool_used != 512 || model.dropped != 0)
            fail("pool_full second refill set-up is wrong");
        for (int i = 0; i < 8; i++)
            send(i % 2, chained[i * 5 + 1].record(7, 9));
        wait_lanes_empty();

        // Drops past the top of the 16-bit counter
        begin
            rda_defect holder;
            rda_defect spill;
            longint    start_edge;
            int        count;
            count = 65600;
            void'($value$plusargs("drops=%d", count));
            find_colliding(0, 300, 16'd0, 2, 70000);
            holder = defect_at(found_x[0], found_y[0]);
            spill = defect_at(found_x[1], found_y[1]);
            send(0, holder.record(0, 9));
            wait_lanes_empty();
            start_edge = core_cycle;
            for (int i = 0; i < count; i++)
                send(i % 2, spill.record(i % 16, 9));
            wait_lanes_empty(400000);
            $display("[%0t] pool_full: %0d drops took %0d cycles", $time, count, core_cycle - start_edge);
        end
        finish_test();
    endtask

    // Configuration that waits for a flush, and flushes amid traffic
    task automatic test_config_flush();
        rda_defect early [$];
        rda_defect chain [$];
        logic [39:0] origin2;
        start_design();

        // Three defects seen twice, and a chain of five in one bucket
        clear_used();
        find_spread(1, 16'd0, 3, 90);
        for (int i = 0; i < 3; i++)
            early.push_back(defect_at(found_x[i], found_y[i]));
        find_colliding(BANK_COUNT - 1, 300, 16'd0, 6, 30000);
        for (int i = 0; i < 6; i++)
            chain.push_back(defect_at(found_x[i], found_y[i]));
        for (int die = 0; die < 2; die++) begin
            for (int i = 0; i < 3; i++)
                send(i % 2, early[i].record(die * 2, 50, 0, 40'd0));
        end
        for (int i = 0; i < 6; i++)
            send(i % 2, chain[i].record(0, 60));

        // New seed, bin shift, origin and tolerance, then the third die under the old ones
        origin2 = {20'd2000, 20'd1000};
        set_register(0, 'h14, 40'h0000_0ace);
        set_register(1, 'h10, 40'd1);
        set_register(0, 'h02, origin2);
        set_register(1, 'h11, 40'd1);
        send_pair(config_record('h12, 40'd5), config_record('h12, 40'd4));
        for (int i = 0; i < 3; i++)
            send(i % 2, early[i].record(4, 70, 0, 40'd0));
        send(0, chain[0].record(2, 60, 0, 40'd0));
        send(1, chain[1].record(4, 60, 0, 40'd0));
        wait_lanes_empty();

        // Flush on lane 1 amid traffic on both lanes
        for (int i = 0; i < 30; i++) begin
            send(0, chain[i % 6].record(6 + i % 8, 61));
            if (i == 12)
                flush(1);
            else
                send(1, early[i % 3].record(6 + i % 8, 62, 0, 40'd0));
        end
        wait_lanes_empty();
        wait_ready();
        wait_reports();
        $display("[%0t] config_flush: live shift %0d seed %04h tolerance %0d die threshold %0d", $time,
                 model.live_bin_shift, model.live_seed, model.live_tolerance, model.live_die_threshold);
        if (model.live_die_threshold != 5'd4)
            fail("lane 1 did not win the register written on one edge in the model");

        // New configuration live: die 2 is offset and bins are 64 pixels
        for (int die = 0; die < 4; die++) begin
            for (int i = 0; i < 3; i++)
                send(i % 2, early[i].record(die, 80, 1, die == 2 ? origin2 : 40'd0));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < 6; i++)
                send(i % 2, chain[i].record(die, 90, 1, die == 2 ? origin2 : 40'd0));
        end
        wait_lanes_empty();

        // Flush on lane 0 amid traffic on both lanes
        for (int i = 0; i < 24; i++) begin
            send(1, chain[(i + 3) % 6].record(4 + i % 9, 63, 1, 40'd0));
            if (i == 9)
                flush(0);
            else
                send(0, early[i % 3].record(5 + i % 9, 64, 1, 40'd0));
        end
        wait_lanes_empty();
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < 6; i++)
                send(i % 2, chain[i].record(die, 90, 1, die == 2 ? origin2 : 40'd0));
        end
        wait_lanes_empty();

        // Flush on lane 0 with the confirming detection on lane 1 on the same edge
        send_pair(flush_record(), chain[0].record(3, 91, 1, 40'd0));
        wait_lanes_empty();
        wait_ready();

        // The same with the lanes swapped, then with the detection one edge ahead
        for (int i = 0; i < 2; i++) begin
            for (int die = 0; die < 3; die++)
                send(die % 2, early[i].record(die, 30, 1, die == 2 ? origin2 : 40'd0));
            wait_lanes_empty();
            core_cycles(20);
            if (i == 0) begin
                send_pair(early[i].record(3, 31, 1, 40'd0), flush_record());
            end else begin
                send(0, early[i].record(3, 31, 1, 40'd0));
                send(0, flush_record());
            end
            wait_lanes_empty();
            wait_ready();

            // One more die in the new table is a single die again
            send(1, early[i].record(4, 32, 1, 40'd0));
            wait_lanes_empty();
        end

        // Chain walks in flight at a flush, at several distances
        for (int gap = 0; gap < 4; gap++) begin
            for (int i = 0; i < 6; i++)
                send(i % 2, chain[i].record(0, 10, 1, 40'd0));
            for (int i = 0; i < 6; i++)
                send(i % 2, chain[i].record(1, 10, 1, 40'd0));
            for (int i = 0; i < 6; i++)
                send(0, chain[i].record(3, 10, 1, 40'd0));
            wait_lanes_empty();
            core_cycles(40);
            send(1, chain[1].record(5, 12, 1, 40'd0));
            core_cycles(gap * 5);
            if (gap == 0) begin
                wait_lanes_empty();
                send_pair(flush_record(), flush_record());
            end else begin
                flush(gap % 2);
            end
            wait_lanes_empty();
            wait_ready();
        end

        // A configuration packet beside a flush takes effect at that flush
        for (int i = 0; i < 3; i++)
            send(i % 2, early[i].record(0, 10, 1, 40'd0));
        wait_lanes_empty();
        send_pair(config_record('h00, {20'd4096, 20'd8192}), flush_record());
        wait_lanes_empty();
        wait_ready();
        for (int die = 0; die < 4; die++) begin
            for (int i = 0; i < 3; i++)
                send(i % 2, early[i].record(die, 20, 1, die == 0 ? {20'd4096, 20'd8192} :
                                                      (die == 2 ? origin2 : 40'd0)));
        end
        wait_lanes_empty();

        // Reserved kinds and unlisted addresses change nothing
        send(0, {2'b11, 94'h3ff_ffff_ffff_ffff_ffff});
        set_register(1, 'h15, 40'hff_ffff_ffff);
        set_register(0, 'h3f, 40'hff_ffff_ffff);
        flush(1);
        wait_lanes_empty();
        wait_ready();
        for (int die = 3; die < 7; die++)
            send(die % 2, early[0].record(die, 20, 1, 40'd0));
        wait_lanes_empty();

        // Program every origin with low bits set, then confirm one cell for each die from a
        // detection at the first and at the last pixel of its bin. An origin bit that is lost or
        // stuck moves that detection into the next or previous bin and changes the report.
        begin
            logic [39:0] origins [16];
            int          unit;
            for (int die = 0; die < 16; die++) begin
                origins[die] = {20'(20'h03c35 + die * 20'h00f0f), 20'(20'h09a5d + die * 20'h01111)};
                set_register(die % 2, die, origins[die]);
            end
            set_register(0, 'h12, 40'd2);
            wait_lanes_empty();
            flush(1);
            wait_lanes_empty();
            wait_ready();
            unit = 1 << (int'(model.live_bin_shift) + 5);
            $display("[%0t] config_flush: origins live, die 2 at %05h %05h, bins of %0d pixels", $time,
                     model.live_origin[2][19:0], model.live_origin[2][39:20], unit);
            for (int die = 0; die < 16; die++) begin
                for (int edge_side = 0; edge_side < 2; edge_side++) begin
                    rda_defect probe;
                    int        partner;
                    partner = (die + 1 + edge_side) % 16;
                    probe = defect_at(3000 + die * 2 + edge_side, 2100 + die, 1, 2, 0, 0);
                    send(die % 2, probe.record(partner, 40, int'(model.live_bin_shift),
                                               origins[partner], unit / 2));
                    send(die % 2, probe.record(die, 41, int'(model.live_bin_shift), origins[die],
                                               edge_side == 0 ? 0 : unit - 1));
                end
            end
            wait_lanes_empty();
        end
        finish_test();
    endtask

    // Bursts across the die-count and peak thresholds
    task automatic test_threshold();
        rda_defect count_defect;
        rda_defect peak_defect;
        rda_defect lone;
        rda_defect both;
        rda_defect saturated;
        rda_defect pooled;
        start_design();
        set_register(0, 'h12, 40'd4);
        set_register(0, 'h13, 40'd100);
        flush(0);
        wait_lanes_empty();
        wait_ready();

        // Die count crossing in a two-lane burst
        count_defect = defect_at(50, 60);
        for (int die = 0; die < 3; die++)
            send(0, count_defect.record(die, 20));
        wait_lanes_empty();
        core_cycles(20);
        for (int die = 3; die < 11; die += 2)
            send_pair(count_defect.record(die, 30), count_defect.record(die + 1, 30));

        // Peak crossing on two dies in a burst
        peak_defect = defect_at(51, 61);
        send(0, peak_defect.record(0, 50));
        send(0, peak_defect.record(1, 50));
        wait_lanes_empty();
        core_cycles(20);
        for (int i = 0; i < 6; i++)
            send_pair(peak_defect.record(i % 2, 101 + i), peak_defect.record(1 - i % 2, 101 + i));

        // A high peak on one die reports only with the second die
        lone = defect_at(52, 62);
        for (int i = 0; i < 4; i++)
            send(i % 2, lone.record(7, 200 + i));
        wait_lanes_empty();
        core_cycles(20);
        send(0, lone.record(8, 10));

        // Both reasons in one merge, and a saturated peak
        both = defect_at(53, 63);
        for (int die = 0; die < 3; die++)
            send(1, both.record(die, 40));
        send(1, both.record(3, 150));
        saturated = defect_at(54, 64);
        send(0, saturated.record(0, 4095));
        send(0, saturated.record(1, 300));
        wait_lanes_empty();

        // Threshold crossing in a pool entry two hops down
        find_colliding(1, 33, 16'd0, 3, 40000);
        send(0, defect_at(found_x[0], found_y[0]).record(0, 1));
        pooled = defect_at(found_x[1], found_y[1]);
        send(0, pooled.record(0, 1));
        send(0, defect_at(found_x[2], found_y[2]).record(0, 1));
        send(0, pooled.record(1, 1));
        send(0, pooled.record(2, 1));
        wait_lanes_empty();
        core_cycles(40);
        for (int die = 3; die < 13; die += 2)
            send_pair(pooled.record(die, 5), pooled.record(die + 1, 5));
        for (int i = 0; i < 4; i++)
            send_pair(pooled.record(i, 120 + i), pooled.record(i + 4, 130 + i));
        wait_lanes_empty();

        // Die threshold below two acts as two, and a peak threshold of 255
        set_register(0, 'h12, 40'd1);
        set_register(1, 'h13, 40'd255);
        flush(1);
        wait_lanes_empty();
        wait_ready();
        send(0, count_defect.record(0, 4095));
        send(1, count_defect.record(0, 4095));
        send(0, count_defect.record(1, 300));
        send(0, peak_defect.record(5, 255));
        send(1, peak_defect.record(5, 255));
        wait_lanes_empty();

        // Die threshold above sixteen never confirms by count, peak threshold 0
        set_register(1, 'h12, 40'd17);
        set_register(0, 'h13, 40'd0);
        flush(0);
        wait_lanes_empty();
        wait_ready();
        for (int die = 0; die < 16; die++)
            send(die % 2, count_defect.record(die, 0));
        for (int die = 0; die < 3; die++)
            send(die % 2, peak_defect.record(die, die));
        set_register(0, 'h12, 40'd0);
        flush(0);
        wait_lanes_empty();
        wait_ready();
        send(0, lone.record(3, 0));
        send(1, lone.record(3, 0));
        send(0, lone.record(9, 0));
        wait_lanes_empty();
        finish_test();
    endtask

    // Overlapping boxes at the largest extents under every tolerance
    task automatic test_boxes();
        rda_defect defect;
        start_design();
        for (int tolerance = 0; tolerance < 4; tolerance++) begin
            set_register(tolerance % 2, 'h11, 40'(tolerance));
            set_register(0, 'h10, 40'(tolerance == 3 ? 7 : tolerance));
            if (tolerance == 2)
                set_register(1, 'h05, {20'd900, 20'hfff00});
            flush(1);
            wait_lanes_empty();
            wait_ready();
            $display("[%0t] boxes: tolerance %0d, bin shift %0d", $time, model.live_tolerance,
                     model.live_bin_shift);

            // Largest boxes from every start bin
            for (int start = 0; start < 16; start++) begin
                defect = defect_at(200 + start, 10 + tolerance, start % 4, start / 4, 7, 7);
                for (int die = 0; die < 4; die++) begin
                    defect.ext_x = (die * 3 + start) % 8;
                    defect.ext_y = (die * 5 + start) % 8;
                    defect.low_x = (start + die) % 4;
                    send(die % 2, defect.record(die, 10 * die + start, int'(model.live_bin_shift),
                                                model.live_origin[die]));
                end
            end

            // Random boxes in a few cells, with raw pixel positions
            for (int i = 0; i < 300; i++) begin
                int cell_x;
                int cell_y;
                int shift;
                int unit;
                shift = int'(model.live_bin_shift);
                unit = 1 << (shift + 5);
                cell_x = 20 + pick(3);
                cell_y = 30 + pick(2);
                send(pick(2), detection_record(pick(16),
                                               (cell_x * 4 * unit + pick(4 * unit)) % (1 << 20),
                                               (cell_y * 4 * unit + pick(4 * unit)) % (1 << 20),
                                               pick(256), pick(256), pick(400), pick(16)));
            end

            // Positions that wrap below the origin and past the top of the range
            send(0, detection_record(5, 20'd100, 20'd50, 255, 255, 77));
            send(1, detection_record(5, 20'hfffe0, 20'hfff00, 255, 200, 78));
            send(0, detection_record(6, 20'hfffe0, 20'hfff00, 250, 255, 79));
            send(1, detection_record(7, 20'hfffe1, 20'hfff01, 128, 128, 80));
            wait_lanes_empty();
        end
        finish_test();
    endtask

    // Core reset alone under report back-pressure
    task automatic test_core_reset();
        rda_defect defects [$];
        int        base;
        start_design();
        tready_low = 1;

        // Reports that reach the FIFO before the reset must come out once
        clear_used();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 20, 100);
            for (int i = 0; i < 20; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 10 + die));
        end
        wait_lanes_empty();
        core_cycles(1500);
        board.checkpoint();
        $display("[%0t] core_reset: %0d reports held in the FIFO", $time, board.outstanding());

        // Traffic in flight at the reset, in other cells
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 20, 101);
            for (int i = 0; i < 20; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 20 + die));
        end
        core_cycles(60);
        if (!lane0_held || !lane1_held)
            fail("traffic ended before the core reset");
        pulse_core_reset(4);

        // Keep a detection on each lane through the reset and the clear
        lane0_queue.delete();
        lane1_queue.delete();
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 10, 102);
            for (int i = 0; i < 10; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        if (lane0_held) begin
            lane0_queue.push_back(det0_data);
            lane0_queue.push_back(other_die(det0_data, 5));
            lane0_queue.push_back(other_die(det0_data, 6));
        end
        if (lane1_held) begin
            lane1_queue.push_back(det1_data);
            lane1_queue.push_back(other_die(det1_data, 5));
            lane1_queue.push_back(other_die(det1_data, 6));
        end
        if (!lane0_held && !lane1_held)
            fail("no detection held on the lanes through the core reset");
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 30 + die));
        end
        wait (first_ready_edge > 0);
        core_cycles(1);
        if (first_handshake_edge != first_ready_edge)
            fail($sformatf("first handshake at edge %0d, lanes ready at %0d, held %0d %0d",
                           first_handshake_edge, first_ready_edge, lane0_held, lane1_held));
        $display("[%0t] core_reset: lanes open %0d edges after the reset, first detection taken on that edge",
                 $time, first_ready_edge - reset_release_edge);
        core_cycles(200);
        tready_low = 0;
        tready_percent = 50;
        wait_lanes_empty();

        // A one-cycle core reset amid traffic and random back-pressure
        board.checkpoint();
        wait_reports();
        base = 103;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 10, base);
            for (int i = 0; i < 10; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 40 + die));
        end
        core_cycles(60);
        pulse_core_reset(1);
        lane0_queue.delete();
        lane1_queue.delete();
        if (lane0_held)
            lane0_queue.push_back(det0_data);
        if (lane1_held)
            lane1_queue.push_back(det1_data);
        wait_ready();
        defects.delete();
        find_spread(2, 16'd0, 10, 104);
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < 10; i++)
                send(i % 2, defect_at(found_x[i], found_y[i]).record(die, 50 + die));
        end
        wait_lanes_empty();
        finish_test();
    endtask

    // Report reset alone under back-pressure
    task automatic test_rpt_reset();
        rda_defect defects [$];
        int        row;
        start_design();
        row = 110;

        // A full FIFO lost to a three-cycle reset, then no stale word
        for (int pass = 0; pass < 2; pass++) begin
            tready_low = 1;
            clear_used();
            defects.delete();
            for (int b = 0; b < BANK_COUNT; b++) begin
                find_spread(b, 16'd0, 15, row);
                for (int i = 0; i < 15; i++)
                    defects.push_back(defect_at(found_x[i], found_y[i]));
            end
            row++;
            for (int die = 0; die < 3; die++) begin
                for (int i = 0; i < defects.size(); i++)
                    send(i % 2, defects[i].record(die, 10 + die));
            end
            wait_lanes_empty();
            core_cycles(1500);
            $display("[%0t] rpt_reset: %0d reports in the FIFO before a %0d-cycle report reset",
                     $time, board.outstanding(), pass == 0 ? 3 : 1);
            pulse_report_reset(pass == 0 ? 3 : 1, 1, 1);
            rpt_cycles(300);
            if (first_transfer_edge >= 0)
                fail("a word came out of the FIFO after the report reset emptied it");
        end

        // Reset amid traffic, with reports waiting in the core across it
        tready_low = 0;
        tready_percent = 40;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 20, row);
            for (int i = 0; i < 20; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        row++;
        for (int die = 0; die < 4; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 20 + die));
        end
        core_cycles(120);
        tready_low = 1;
        rpt_cycles(3);
        pulse_report_reset(6, 0, 1);
        wait_lanes_empty();
        rpt_cycles(200);
        if (first_transfer_edge < 0)
            fail("no transfer after the report reset");
        $display("[%0t] rpt_reset: first transfer %0d rpt cycles after the reset ended", $time,
                 first_transfer_edge - rpt_release_edge);

        // A one-cycle reset amid traffic
        tready_percent = 60;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 20, row);
            for (int i = 0; i < 20; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        row++;
        for (int die = 0; die < 4; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 30 + die));
        end
        core_cycles(100);
        pulse_report_reset(1, 0);
        wait_lanes_empty();
        flush(1);
        wait_lanes_empty();
        wait_ready();

        // Later reports and summaries must all arrive
        tready_percent = 70;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 10, row);
            for (int i = 0; i < 10; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        row++;
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 40 + die));
        end
        wait_lanes_empty();
        finish_test();
    endtask

    // Long back-pressure until the lanes stall
    task automatic test_backpressure();
        rda_defect defects [$];
        longint    stalled_count;
        start_design();
        tready_low = 1;
        clear_used();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 100, 120);
            for (int i = 0; i < 100; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, die));
        end
        core_cycles(3000);
        stalled_count = accepted_detections;
        core_cycles(1000);
        if (accepted_detections != stalled_count)
            fail("lanes still took records with the report stream held");
        if (lane0_queue.size() == 0 && lane1_queue.size() == 0)
            fail("back-pressure never stalled the lanes");
        $display("[%0t] backpressure: lanes stalled after %0d detections with %0d reports owed",
                 $time, stalled_count, board.outstanding());

        // Release, then random back-pressure
        tready_low = 0;
        tready_percent = 100;
        wait_lanes_empty();
        tready_percent = 30;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            find_spread(b, 16'd0, 60, 121);
            for (int i = 0; i < 60; i++)
                defects.push_back(defect_at(found_x[i], found_y[i]));
        end
        for (int die = 0; die < 3; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die + 3, die));
        end
        wait_lanes_empty();

        // Pool entries cross their threshold with the report stream held
        flush(0);
        wait_lanes_empty();
        wait_ready();
        tready_percent = 100;
        defects.delete();
        for (int b = 0; b < BANK_COUNT; b++) begin
            for (int bucket = 0; bucket < 50; bucket++) begin
                find_colliding(b, 200 + bucket, 16'd0, 3, 100000 + bucket * 40);
                for (int i = 0; i < 3; i++)
                    defects.push_back(defect_at(found_x[i], found_y[i]));
            end
        end
        for (int die = 0; die < 2; die++) begin
            for (int i = 0; i < defects.size(); i++)
                send(i % 2, defects[i].record(die, 5));
        end
        wait_lanes_empty();
        tready_low = 1;
        for (int i = 0; i < defects.size(); i++)
            send(i % 2, defects[i].record(2, 6));
        for (int i = 0; i < defects.size(); i++)
            send(i % 2, defects[(i * 7) % defects.size()].record(3 + i % 13, 7));
        core_cycles(3000);
        stalled_count = accepted_detections;
        core_cycles(1000);
        if (accepted_detections != stalled_count)
            fail("lanes still took records with the report stream held behind the pool");
        $display("[%0t] backpressure: pool reports held, %0d reports owed", $time, board.outstanding());
        tready_low = 0;
        wait_lanes_empty();
        finish_test();
    endtask

    // Mixed random traffic
    task automatic test_random();
        rda_defect  defects [$];
        int         records;
        start_design();
        lane_gap_percent = 20;
        tready_percent = 80;

        // Defects spread over cells, some sharing buckets
        for (int i = 0; i < 24; i++)
            defects.push_back(defect_at(pick(8192), pick(8192), pick(4), pick(4), pick(3), pick(3)));
        for (int group = 0; group < 4; group++) begin
            find_colliding(pick(BANK_COUNT), pick(512), 16'd0, 4, pick(60000));
            for (int i = 0; i < 4; i++)
                defects.push_back(defect_at(found_x[i], found_y[i], pick(4), pick(4), pick(2), pick(2)));
        end
        records = 0;
        while (records < 4000) begin
            int choice;
            int lane;
            choice = pick(1000);
            lane = pick(2);
            if (choice < 8) begin
                flush(lane);
            end else if (choice < 20) begin
                case (pick(6))
                    0: set_register(lane, pick(16), {20'(pick(4) * 64), 20'(pick(4) * 64)});
                    1: set_register(lane, 'h10, 40'(pick(3)));
                    2: set_register(lane, 'h11, 40'(pick(4)));
                    3: set_register(lane, 'h12, 40'(pick(6)));
                    4: set_register(lane, 'h13, 40'(100 + pick(156)));
                    default: set_register(lane, 'h14, 40'(next_random() & 16'hffff));
                endcase
            end else if (choice < 23) begin
                send(lane, {2'b11, 30'(next_random()), 32'(next_random()), 32'(next_random())});
            end else begin
                rda_defect defect;
                defect = defects[pick(defects.size())];
                send(lane, defect.record(pick(16), pick(300), 0, 40'd0));
            end
            records++;
            if (records % 100 == 0) begin
                if (pick(4) == 0)
                    tready_percent = 5 + pick(95);
                if (pick(3) == 0)
                    lane_gap_percent = pick(50);
                while (lane0_queue.size() + lane1_queue.size() > 60)
                    @(posedge core_clk);
            end
            if (records % 600 == 0)
                $display("[%0t] random: %0d records queued, %0d reports checked", $time, records,
                         board.received_reports);
        end
        wait_lanes_empty(60000);
        lane_gap_percent = 0;
        finish_test();
    endtask

    // Run the test named by +test

    initial begin
        $timeformat(-9, 1, " ns", 0);
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0)
            random_state = 32'h1;
        ready_state = random_state ^ 32'h5bd1_e995;
        watchdog_cycles = (test_name == "pool_full") ? 500000 : 60000;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (core_cycle > 0);
        $display("[%0t] %s: core clock %0.3f ns, report clock %0.1f ns, seed %0d", $time, test_name,
                 core_period, rpt_period, seed);
        case (test_name)
            "workload":     test_workload();
            "hot_bucket":   test_hot_bucket();
            "chain":        test_chain();
            "pool_full":    test_pool_full();
            "config_flush": test_config_flush();
            "threshold":    test_threshold();
            "boxes":        test_boxes();
            "core_reset":   test_core_reset();
            "rpt_reset":    test_rpt_reset();
            "backpressure": test_backpressure();
            "random":       test_random();
            default:        fail({"unknown test ", test_name});
        endcase
    end

endmodule
