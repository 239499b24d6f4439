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
    int          rounds = 1;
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

    // Scripted edges, one step a cycle on both lanes
    bit          script_valid [2][$];
    logic [95:0] script_data [2][$];
    bit          script_must [2][$];
    bit          script_pending = 0;
    bit          script_running = 0;
    bit          script_expect [2] = '{0, 0};
    bit          script_logging = 0;

    // Edge counters
    longint      core_cycle = 0;
    longint      rpt_cycle = 0;
    longint      accepted [2] = '{0, 0};
    longint      accepted_detections = 0;
    longint      flush_edge = -1000;
    bit          flush_closing = 0;
    longint      reopen_edges [$];
    longint      reset_release_edge = -1000;
    longint      first_ready_edge = -1;
    longint      first_handshake_edge = -1;
    bit          core_in_reset = 0;
    bit          core_reset_seen = 0;
    bit          core_reset_low_before = 0;
    bit          watch_first_ready = 0;
    int          pair_edges = 0;

    // Ready falls seen at the pins, by lane
    bit          ready_before [2] = '{0, 0};
    bit          took_before [2] = '{0, 0};
    longint      fell_with_record [2] = '{0, 0};
    longint      fell_idle [2] = '{0, 0};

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
    bit          stream_cut = 0;

    initial begin
        model = new();
        board = new();
    end

    // Present records on the falling edge, from each lane's queue
    always @(negedge core_clk) begin
        if (lanes_enabled) begin
            if (script_pending && !script_running && !pair_pending && !lane0_held && !lane1_held &&
                lane0_queue.size() == 0 && lane1_queue.size() == 0 && det0_ready === 1'b1 &&
                det1_ready === 1'b1)
                script_running = 1;
            if (script_running)
                present_step();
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

    // Present the next scripted step on both lanes
    task automatic present_step();
        bit          valid;
        logic [95:0] data;
        for (int lane = 0; lane < 2; lane++) begin
            valid = script_valid[lane].pop_front();
            data = script_data[lane].pop_front();
            script_expect[lane] = script_must[lane].pop_front();
            if (valid) begin
                if ((lane == 0) ? lane0_held : lane1_held)
                    fail($sformatf("scripted record on lane %0d while another is held", lane));
                if (lane == 0) begin
                    lane0_queue.push_back(data);
                    det0_valid = 1'b1;
                    det0_data = data;
                    lane0_held = 1;
                end else begin
                    lane1_queue.push_back(data);
                    det1_valid = 1'b1;
                    det1_data = data;
                    lane1_held = 1;
                end
            end
        end
        if (script_valid[0].size() == 0) begin
            script_running = 0;
            script_pending = 0;
        end
    endtask

    function automatic string kind_name(logic [95:0] data);
        case (data[95:94])
            2'b00: return "detection";
            2'b01: return $sformatf("config %02h", data[93:88]);
            2'b10: return "flush";
            default: return "reserved";
        endcase
    endfunction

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

            // Both lanes closed from the second edge after a flush until they reopen together
            if (flush_closing && core_cycle >= flush_edge + 2 &&
                (det0_ready === 1'b1 || det1_ready === 1'b1)) begin
                if (core_cycle < flush_edge + 2 + 512)
                    fail($sformatf("ready high %0d edges after a flush handshake, lanes %b %b",
                                   core_cycle - flush_edge, det0_ready, det1_ready));
                if (det0_ready !== det1_ready)
                    fail($sformatf("lanes reopened apart %0d edges after a flush handshake, ready %b %b",
                                   core_cycle - flush_edge, det0_ready, det1_ready));
                reopen_edges.push_back(core_cycle - flush_edge);
                flush_closing = 0;
            end
        end

        // Count ready falls, with and without a record taken on the falling edge
        for (int lane = 0; lane < 2; lane++) begin
            bit ready_now;
            ready_now = (lane == 0) ? det0_ready === 1'b1 : det1_ready === 1'b1;
            if (ready_before[lane] && !ready_now && core_rst_n === 1'b1 && !core_reset_low_before &&
                !(flush_closing && core_cycle == flush_edge + 2)) begin
                if (took_before[lane])
                    fell_with_record[lane]++;
                else
                    fell_idle[lane]++;
            end
            ready_before[lane] = ready_now;
        end
        took_before[0] = take0;
        took_before[1] = take1;

        // Scripted records must be taken on their own edge
        for (int lane = 0; lane < 2; lane++) begin
            if (script_expect[lane] && !((lane == 0) ? take0 : take1))
                fail($sformatf("scripted record on lane %0d not taken, ready %b", lane,
                               (lane == 0) ? det0_ready : det1_ready));
            script_expect[lane] = 0;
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
            flush_closing = 0;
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
            if (script_logging && (take0 || take1))
                $display("[%0t] %s: edge %0d, lane 0 %s, lane 1 %s, %s", $time, test_name, core_cycle,
                         take0 ? kind_name(data0) : "idle", take1 ? kind_name(data1) : "idle",
                         model.side_of_edge(flush_taken));
            model.accept_edge(take0, data0, take1, data1);
            board.collect(model);

            // A flush on the edge after a flush is the same flush
            if (flush_taken && !(flush_closing && core_cycle == flush_edge + 1)) begin
                flush_edge = core_cycle;
                flush_closing = 1;
            end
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

    // Wait for open lanes, past the end of any flush that is closing them
    task automatic wait_ready(int limit = 3000);
        int waited;
        waited = 0;
        while (model.flush_open || flush_closing || det0_ready !== 1'b1 || det1_ready !== 1'b1) begin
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
        while (model.flush_open || board.outstanding() != 0) begin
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
        stream_cut = 1;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        wait (reset_release_edge > start_edge);
    endtask

    // Raise rpt_tready on the first edge after the reset when asked
    task automatic pulse_report_reset(int cycles, bit all_lost, bit open_after = 0);
        rpt_reset_all_lost = all_lost;
        stream_cut = 1;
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
    // A later round applies the resets between edges, so that the design
    // samples them on a known edge.
    task automatic start_design();
        if (core_rst_n !== 1'b0) begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
        end
        if (rpt_rst_n !== 1'b0) begin
            @(negedge rpt_clk);
            rpt_rst_n = 1'b0;
        end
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
        if (!stream_cut && board.received_summaries != board.expected_summaries)
            fail($sformatf("%0d summaries for %0d flushes", board.received_summaries,
                           board.expected_summaries));
        $display("[%0t] %s: model %s", $time, test_name, model.statistics());
        $display("[%0t] %s: stream %0d reports and %0d summaries checked, %0d core cycles",
                 $time, test_name, board.received_reports, board.received_summaries, core_cycle);
        report_lanes();
    endtask

    // Ready falls and flush closures seen at the pins
    function automatic void report_lanes();
        longint shortest;
        longint longest;
        shortest = 0;
        longest = 0;
        foreach (reopen_edges[i]) begin
            if (i == 0 || reopen_edges[i] < shortest)
                shortest = reopen_edges[i];
            if (reopen_edges[i] > longest)
                longest = reopen_edges[i];
        end
        $display("[%0t] %s: ready fell with a record on its edge %0d and %0d times, with none %0d and %0d times",
                 $time, test_name, fell_with_record[0], fell_with_record[1], fell_idle[0], fell_idle[1]);
        $display("[%0t] %s: %0d flushes reopened the lanes %0d to %0d edges after the handshake, %0d records on the edge after",
                 $time, test_name, reopen_edges.size(), shortest, longest, model.flush_edges_late);
    endfunction

    task automatic pass_test();
        finish_test();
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

    // Whether a bucket is empty in every bank of the model
    function automatic bit bucket_free_everywhere(int bucket);
        for (int b = 0; b < BANK_COUNT; b++) begin
            if (model.buckets[b][bucket].dies != 16'd0)
                return 0;
        end
        return 1;
    endfunction

    // Three cells of one bucket: one of the given fold value, one in another bank and one in the
    // first cell's bank with another fold value. Only half of the fold values occur in a bucket,
    // so the caller tries the next bucket when this returns 0.
    function automatic bit find_fold_cells(int bucket, logic [7:0] fold, int first_key);
        int owner_bank;
        int neighbour_bank;
        bit have_neighbour;
        bit have_rival;
        found_x.delete();
        found_y.delete();
        for (int key = first_key; found_x.size() == 0 && key < first_key + 4096; key++) begin
            logic [25:0] cell_bits;
            cell_bits = cell_of(17'(key), 9'(bucket), 16'd0);
            if (cell_fold(cell_bits[12:0], cell_bits[25:13], 16'd0) == fold) begin
                found_x.push_back(int'(cell_bits[12:0]));
                found_y.push_back(int'(cell_bits[25:13]));
            end
        end
        if (found_x.size() == 0)
            return 0;
        owner_bank = int'(fold) % BANK_COUNT;
        neighbour_bank = (owner_bank + 1 + int'(fold) % (BANK_COUNT - 1)) % BANK_COUNT;
        have_neighbour = 0;
        have_rival = 0;
        for (int key = first_key; !(have_neighbour && have_rival) && key < first_key + 4096; key++) begin
            logic [25:0] cell_bits;
            logic [7:0]  value;
            cell_bits = cell_of(17'(key), 9'(bucket), 16'd0);
            value = cell_fold(cell_bits[12:0], cell_bits[25:13], 16'd0);
            if (!have_neighbour && int'(value) % BANK_COUNT == neighbour_bank) begin
                have_neighbour = 1;
                found_x.insert(1, int'(cell_bits[12:0]));
                found_y.insert(1, int'(cell_bits[25:13]));
            end else if (!have_rival && int'(value) % BANK_COUNT == owner_bank && value != fold) begin
                have_rival = 1;
                found_x.push_back(int'(cell_bits[12:0]));
                found_y.push_back(int'(cell_bits[25:13]));
            end
        end
        if (!(have_neighbour && have_rival))
            $fatal(1, "BENCH FAIL bucket %0d holds no cells for banks %0d and %0d", bucket, neighbour_bank,
                   owner_bank);
        return 1;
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

    // Four chains pending in every bank at once, so that the pool's table holds four entries for
    // each bank together, then stale records and second allocations on listed chains in every bank
    task automatic pending_chains_all(int first_bucket, int first_key);
        rda_defect bases [$];
        rda_defect fresh [$];
        rda_defect again [$];
        rda_defect extra [$];
        rda_defect later [$];
        int        slot;

        // Four buckets in every bank, each holding one entry
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            for (int i = 0; i < 4; i++) begin
                find_colliding(bank, first_bucket + i, model.live_seed, 5, first_key + bank * 1500 + i * 300);
                bases.push_back(defect_at(found_x[0], found_y[0]));
                fresh.push_back(defect_at(found_x[1], found_y[1]));
                again.push_back(defect_at(found_x[2], found_y[2]));
                extra.push_back(defect_at(found_x[3], found_y[3]));
                later.push_back(defect_at(found_x[4], found_y[4]));
                send(bank % 2, bases[bank * 4 + i].record(0, 5));
            end
        end
        wait_lanes_empty();
        core_cycles(60);
        $display("[%0t] chain: pending chains in all %0d banks, pool holds %0d", $time, BANK_COUNT,
                 model.pool_used);

        // Four allocations in every bank, the banks taking turns on both lanes
        for (int i = 0; i < 4; i++) begin
            for (int bank = 0; bank < BANK_COUNT; bank++)
                send((bank + i) % 2, fresh[bank * 4 + i].record(0, 10 + i));
        end
        wait_lanes_empty();
        core_cycles(60);

        // Two new defects in every bank, each followed at once by its next die
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            for (int i = 0; i < 2; i++) begin
                send(bank % 2, again[bank * 4 + i].record(0, 20 + i));
                send(bank % 2, again[bank * 4 + i].record(1, 22 + i));
            end
        end
        wait_lanes_empty();
        core_cycles(60);

        // Two new defects back to back in two buckets of every bank, the second allocating on a
        // chain that is still listed
        for (int i = 2; i < 4; i++) begin
            for (int bank = 0; bank < BANK_COUNT; bank++) begin
                send(bank % 2, extra[bank * 4 + i].record(0, 30 + i));
                send(bank % 2, later[bank * 4 + i].record(0, 40 + i));
            end
        end
        wait_lanes_empty();
        core_cycles(60);

        // Each new defect on three more dies, which confirms every one of them
        for (int die = 2; die < 5; die++) begin
            for (slot = 0; slot < bases.size(); slot++) begin
                send(slot % 2, fresh[slot].record(die, 50 + die));
                if (slot % 4 < 2)
                    send((slot + 1) % 2, again[slot].record(die, 60 + die));
                else begin
                    send((slot + 1) % 2, extra[slot].record(die, 70 + die));
                    send(slot % 2, later[slot].record(die, 80 + die));
                end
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
        pass_test();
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

        // Each bank in turn takes all of lane 0 and every other record of lane 1, so that its
        // credits run out and each lane head waits behind older records of the other lane. A
        // defect gets a new die with every record, so its report shows which three came first.
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            rda_defect targets [$];
            rda_defect others [$];
            int        visits [8];
            clear_used();
            find_spread(bank, 16'd0, 8, 700 + bank);
            for (int i = 0; i < 8; i++) begin
                targets.push_back(defect_at(found_x[i], found_y[i], i % 2, i / 4, i % 3, 0));
                visits[i] = 0;
            end
            for (int other = 0; other < BANK_COUNT; other++) begin
                if (other != bank) begin
                    find_spread(other, 16'd0, 4, 700 + bank);
                    for (int i = 0; i < 4; i++)
                        others.push_back(defect_at(found_x[i], found_y[i]));
                end
            end
            for (int step = 0; step < 48; step++) begin
                int first;
                int second;
                first = step % 8;
                send(0, targets[first].record(visits[first], 20 + step));
                visits[first]++;
                if (step % 2 == 0) begin
                    second = (step + 3) % 8;
                    send(1, targets[second].record(visits[second], 100 + step));
                    visits[second]++;
                end else begin
                    send(1, others[(step / 2) % others.size()].record(step % 16, 5));
                end
            end
            wait_lanes_empty();
        end

        // Measure records that each confirm an entry too
        run_confirm_rate();
        pass_test();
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

        // A chain from the first and the last bucket of every bank, which only the clear after
        // reset has emptied, because the macros power up with random contents
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            for (int end_bucket = 0; end_bucket < 2; end_bucket++) begin
                find_colliding(bank, end_bucket * (BUCKETS - 1), 16'd0, 2, 66000 + bank * 200 + end_bucket * 100);
                for (int die = 0; die < 3; die++) begin
                    send(die % 2, defect_at(found_x[0], found_y[0]).record(die, 10 + die));
                    send(die % 2, defect_at(found_x[1], found_y[1]).record(die, 20 + die));
                end
            end
        end
        wait_lanes_empty();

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

        // Every pair of banks chaining at once, one lane for each, with each lane feeding a
        // defect held in the pool. The round-robin arbiter alternates the two banks, so neither
        // takes the bypass, every record walks and the lanes share the walk rate.
        for (int first = 0; first < BANK_COUNT; first++) begin
            for (int second = first + 1; second < BANK_COUNT; second++) begin
                rda_defect pooled [2];
                longint    taken [2];
                longint    window [2];
                int        hops;
                for (int lane = 0; lane < 2; lane++) begin
                    find_colliding(lane == 0 ? first : second, 470 + first * BANK_COUNT + second, 16'd0, 2,
                                   64000 + (first * BANK_COUNT + second) * 100);
                    send(lane, defect_at(found_x[0], found_y[0]).record(0, 1));
                    pooled[lane] = defect_at(found_x[1], found_y[1]);
                    send(lane, pooled[lane].record(0, 2));
                end
                wait_lanes_empty();
                core_cycles(40);
                hops = model.depth_of(pooled[0].record(0, 0));
                for (int step = 0; step < 160; step++) begin
                    send(0, pooled[0].record(step % 16, 3));
                    send(1, pooled[1].record(step % 16, 3));
                end
                core_cycles(100);
                taken = accepted;
                core_cycles(600);
                window[0] = accepted[0] - taken[0];
                window[1] = accepted[1] - taken[1];
                $display("[%0t] chain: banks %0d and %0d chaining at once, lanes took %0d and %0d records in 600 edges",
                         $time, first, second, window[0], window[1]);
                if (window[0] * 10 < (window[0] + window[1]) * 4 || window[1] * 10 < (window[0] + window[1]) * 4)
                    fail($sformatf("banks %0d and %0d did not share the pool, lanes took %0d and %0d records",
                                   first, second, window[0], window[1]));
                if (real'(window[0] + window[1]) > 1.1 * 600.0 / real'(2 * hops + 2))
                    fail($sformatf("banks %0d and %0d took %0d records in 600 edges, over the walk rate of %0d hops, so the pool did not alternate",
                                   first, second, window[0] + window[1], hops));
                if (lane0_queue.size() == 0 || lane1_queue.size() == 0)
                    fail("lanes ran dry inside the pool sharing window");
                wait_lanes_empty();
            end
        end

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
        settle();
        pending_chains_all(230, 32000);

        // No pool entry was lost: the model's free entries all allocate without a drop
        settle();
        $display("[%0t] chain: filling the %0d free pool entries", $time, POOL_ENTRIES - model.pool_used);
        fill_pool(20, 80000);
        pass_test();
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

        // Dropped records from a sender with random gaps while the readies fall and rise. The
        // summary counts every drop, so a record lost or taken twice at a falling ready shows.
        begin
            rda_defect holder;
            rda_defect spill;
            longint    with_record [2];
            longint    without [2];
            int        count;
            settle();
            find_colliding(0, 302, 16'd0, 2, 76000);
            holder = defect_at(found_x[0], found_y[0]);
            spill = defect_at(found_x[1], found_y[1]);
            send(0, holder.record(0, 9));
            settle();
            with_record = fell_with_record;
            without = fell_idle;
            count = model.dropped;
            for (int i = 0; i < 3000; i++) begin
                if (i % 100 == 0)
                    lane_gap_percent = pick(80);
                send(pick(2), spill.record(i % 16, 9));
                if (i % 20 == 19) begin
                    while (lane0_queue.size() + lane1_queue.size() > 24)
                        @(posedge core_clk);
                end
            end
            wait_lanes_empty();
            lane_gap_percent = 0;
            $display("[%0t] pool_full: %0d drops under random gaps, ready fell with a record %0d and %0d times, with none %0d and %0d times",
                     $time, model.dropped - count, fell_with_record[0] - with_record[0],
                     fell_with_record[1] - with_record[1], fell_idle[0] - without[0],
                     fell_idle[1] - without[1]);
            if (model.dropped - count != 3000)
                fail("the gap run did not drop all its records in the model");
            if (fell_with_record[0] == with_record[0] || fell_with_record[1] == with_record[1])
                fail("no ready fell on an edge that took a record");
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

        // Bank select for every fold value, with the pool full. In a bucket that is empty in
        // every bank, a cell of each fold value takes the bucket, a cell of another bank takes
        // its own bank's bucket, and a cell of the same bank drops. A record steered to the wrong
        // bank drops or is kept where the model does the opposite, and the reports show it.
        begin
            rda_defect owners [$];
            rda_defect neighbours [$];
            rda_defect rivals [$];
            int        rival_bank [$];
            int        bucket;
            int        last_bucket;
            bit        taken [BUCKETS];
            int        drops_before;
            settle();
            if (model.pool_used != POOL_ENTRIES)
                fail("the pool is not full before the bank select sweep");
            for (int i = 0; i < BUCKETS; i++)
                taken[i] = !bucket_free_everywhere(i);
            last_bucket = 0;
            for (int fold = 0; fold < 256; fold++) begin
                bucket = 0;
                while (bucket < BUCKETS && (taken[bucket] || !find_fold_cells(bucket, 8'(fold), fold * 400)))
                    bucket++;
                if (bucket == BUCKETS)
                    fail($sformatf("no free bucket holds a cell of fold value %02h", fold));
                taken[bucket] = 1;
                if (bucket > last_bucket)
                    last_bucket = bucket;
                owners.push_back(defect_at(found_x[0], found_y[0]));
                neighbours.push_back(defect_at(found_x[1], found_y[1]));
                rivals.push_back(defect_at(found_x[2], found_y[2]));
                rival_bank.push_back(owners[fold].bank());
            end
            $display("[%0t] pool_full: bank select sweep over 256 fold values in buckets up to %0d", $time,
                     last_bucket);
            for (int die = 0; die < 2; die++) begin
                for (int fold = 0; fold < 256; fold++) begin
                    send(fold % 2, owners[fold].record(die, 30 + fold % 64));
                    send((fold + 1) % 2, neighbours[fold].record(die, 100 + fold % 64));
                end
            end
            wait_lanes_empty();

            // Drop the rivals one bank at a time, so that no two banks compete for the pool
            drops_before = model.drops_total;
            for (int bank = 0; bank < BANK_COUNT; bank++) begin
                settle();
                for (int die = 0; die < 2; die++) begin
                    for (int fold = 0; fold < 256; fold++) begin
                        if (rival_bank[fold] == bank)
                            send(fold % 2, rivals[fold].record(die, 200));
                    end
                end
            end
            settle();
            if (model.drops_total - drops_before != 512)
                fail($sformatf("the bank select sweep dropped %0d records in the model, 512 expected",
                               model.drops_total - drops_before));
        end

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
        pass_test();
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
        pass_test();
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
        pass_test();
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

        // Largest boxes in every bank under every tolerance. Bins of 32 pixels let a box of at
        // most 255 pixels reach the full extent, which the larger bins above cannot.
        for (int tolerance = 0; tolerance < 4; tolerance++) begin
            set_register(tolerance % 2, 'h11, 40'(tolerance));
            set_register(1, 'h10, 40'd0);
            flush(0);
            wait_lanes_empty();
            wait_ready();
            clear_used();
            for (int bank = 0; bank < BANK_COUNT; bank++) begin
                find_spread(bank, model.live_seed, 32, 40 + tolerance);
                for (int start = 0; start < 16; start++) begin
                    rda_defect mirrored;
                    defect = defect_at(found_x[start], found_y[start], start / 4, start % 4, 7, 7);
                    mirrored = defect_at(found_x[16 + start], found_y[16 + start], start % 4, start / 4, 7, 7);
                    for (int die = 0; die < 4; die++) begin
                        defect.ext_x = (die * 5 + start) % 8;
                        defect.ext_y = (die * 3 + start) % 8;
                        defect.low_y = (start + die) % 4;
                        send(die % 2, defect.record(die, 10 * die + start, 0, model.live_origin[die]));
                        mirrored.ext_x = (die * 3 + start) % 8;
                        mirrored.ext_y = (die * 5 + start) % 8;
                        mirrored.low_x = (start + die) % 4;
                        send((die + 1) % 2, mirrored.record(die, 10 * die + start, 0, model.live_origin[die]));
                    end
                end
            end
            wait_lanes_empty();
        end
        pass_test();
    endtask

    // Core reset alone under report back-pressure
    task automatic test_core_reset();
        rda_defect defects [$];
        rda_defect end_defects [$];
        int        base;
        start_design();
        tready_low = 1;

        // Candidates in the first and the last bucket of every bank, which the clear after the
        // core reset must empty
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            for (int end_bucket = 0; end_bucket < 2; end_bucket++) begin
                find_colliding(bank, end_bucket * (BUCKETS - 1), 16'd0, 1, 67000 + bank * 200 + end_bucket * 100);
                end_defects.push_back(defect_at(found_x[0], found_y[0]));
            end
        end
        for (int die = 0; die < 2; die++) begin
            for (int i = 0; i < end_defects.size(); i++)
                send(i % 2, end_defects[i].record(die, 60 + die));
        end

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

        // The candidates start again from one die
        for (int die = 2; die < 5; die++) begin
            for (int i = 0; i < end_defects.size(); i++)
                send(i % 2, end_defects[i].record(die, 60 + die));
        end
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

        // Two core resets with the traffic settled. Between them each report source sends one
        // to three reports, so the second reset finds the multiplexer's queue pointers away from
        // zero, and the reports after it must still come out whole.
        wait_reports();
        pulse_core_reset(2);
        wait_ready();
        for (int source = 0; source <= BANK_COUNT; source++)
            send_reports(source, 1 + source % 3, 105);
        wait_lanes_empty();
        wait_reports();
        pulse_core_reset(2);
        wait_ready();
        for (int source = 0; source <= BANK_COUNT; source++)
            send_reports(source, 4, 106);
        wait_lanes_empty();

        // Take flush summaries across core resets too
        run_summary_reset_cases();
        pass_test();
    endtask

    // Confirm new defects so that one report source sends a count of reports. Sources below
    // BANK_COUNT are banks, and the last one is the pool.
    task automatic send_reports(int source, int count, int row);
        clear_used();
        if (source < BANK_COUNT) begin
            find_spread(source, 16'd0, count, row);
            for (int die = 0; die < 3; die++) begin
                for (int i = 0; i < count; i++)
                    send(i % 2, defect_at(found_x[i], found_y[i]).record(die, 70 + die));
            end
        end else begin
            for (int i = 0; i < count; i++) begin
                find_colliding(i % BANK_COUNT, 480 + i, 16'd0, 2, 68000 + row * 100 + i * 20);
                send(i % 2, defect_at(found_x[0], found_y[0]).record(0, 70));
                for (int die = 0; die < 3; die++)
                    send(i % 2, defect_at(found_x[1], found_y[1]).record(die, 70 + die));
            end
        end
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
        pass_test();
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

        // Every bank and the pool confirm in turn with the stream held, so that once the FIFO
        // is full each of the report multiplexer's sources fills its queue
        flush(1);
        wait_lanes_empty();
        wait_ready();
        wait_reports();
        begin
            rda_defect held [$];
            rda_defect pool_bases [$];
            rda_defect pool_held [$];
            int        lane;
            int        bank_first;
            clear_used();
            for (int b = 0; b < BANK_COUNT; b++) begin
                find_spread(b, 16'd0, 80, 130 + b);
                for (int i = 0; i < 80; i++)
                    held.push_back(defect_at(found_x[i], found_y[i]));
            end
            for (int i = 0; i < 80; i++) begin
                int b;
                int bucket;
                b = i % BANK_COUNT;
                bucket = 0;
                while (bucket_used[b][bucket])
                    bucket++;
                bucket_used[b][bucket] = 1;
                find_colliding(b, bucket, 16'd0, 2, 110000 + i * 40);
                pool_bases.push_back(defect_at(found_x[0], found_y[0]));
                pool_held.push_back(defect_at(found_x[1], found_y[1]));
            end
            for (int i = 0; i < pool_bases.size(); i++)
                send(i % 2, pool_bases[i].record(0, 8));
            for (int die = 0; die < 2; die++) begin
                for (int i = 0; i < held.size(); i++)
                    send(i % 2, held[i].record(die, 8));
                for (int i = 0; i < pool_held.size(); i++)
                    send(i % 2, pool_held[i].record(die, 8));
            end
            wait_lanes_empty();
            core_cycles(100);

            // Fill most of the FIFO before the rounds, so that no pool backlog is left when it
            // fills. A bank whose pool requests hold all its pool credits issues nothing.
            tready_low = 1;
            bank_first = 176 / BANK_COUNT;
            for (int i = 0; i < 64; i++)
                send(i % 2, pool_held[i].record(2, 9));
            for (int round = 0; round < bank_first; round++) begin
                for (int b = 0; b < BANK_COUNT; b++)
                    send((round + b) % 2, held[b * 80 + round].record(2, 9));
            end
            wait_lanes_empty();
            core_cycles(600);
            lane = 0;
            for (int round = 0; round < 16; round++) begin
                send(lane, pool_held[64 + round].record(2, 9));
                lane = 1 - lane;
                for (int b = 0; b < BANK_COUNT; b++) begin
                    send(lane, held[b * 80 + bank_first + round].record(2, 9));
                    lane = 1 - lane;
                end
            end
            core_cycles(3000);
            stalled_count = accepted_detections;
            core_cycles(1000);
            if (accepted_detections != stalled_count)
                fail("lanes still took records with every report source held");
            $display("[%0t] backpressure: every source held, %0d reports owed", $time, board.outstanding());
            tready_low = 0;
            wait_lanes_empty();
        end
        pass_test();
    endtask

    // Append one scripted edge, with the records given by lane
    function automatic void add_step(bit valid0, logic [95:0] data0, bit valid1, logic [95:0] data1,
                                     bit must);
        script_valid[0].push_back(valid0);
        script_data[0].push_back(data0);
        script_must[0].push_back(must && valid0);
        script_valid[1].push_back(valid1);
        script_data[1].push_back(data1);
        script_must[1].push_back(must && valid1);
    endfunction

    // Run the scripted edges once both lanes are open and empty
    task automatic run_script();
        int waited;
        script_pending = 1;
        waited = 0;
        while (script_pending) begin
            @(posedge core_clk);
            waited++;
            if (waited > 5000)
                fail("scripted edges never started");
        end
    endtask

    function automatic string slot_name(int kind);
        case (kind)
            0: return "confirming detection";
            1: return "dropped detection";
            default: return "origin write";
        endcase
    endfunction

    // One flush with a record on each lane on the edges around it. Slots 0 and 1 are the edge
    // before the flush on the other lane and on the flush's lane, slot 2 the flush's edge on the
    // other lane, slots 3 and 4 the edge after, and slots 5 and 6 the edge after that, on which
    // the lanes are closed. A second flush takes slot 3, slot 4 or both.
    task automatic flush_edges_case(int index, int round, int flush_lane, int second);
        rda_defect   confirmers [7];
        rda_defect   probes [7];
        rda_defect   holder;
        rda_defect   spills [7];
        int          kinds [7];
        logic [95:0] records [7];
        bit          flushes [7];
        int          lane_of [7];
        int          expected_drops;
        int          drops_before;
        int          late_before;
        int          merged_before;
        int          summaries_before;
        logic [95:0] step_record [2];

        // Choose what each slot carries
        for (int slot = 0; slot < 7; slot++) begin
            kinds[slot] = (slot + round) % 3;
            flushes[slot] = 0;
        end
        flushes[3] = second == 1 || second == 3;
        flushes[4] = second == 2 || second == 3;
        for (int slot = 0; slot < 7; slot++)
            lane_of[slot] = (slot == 1 || slot == 4 || slot == 6) ? flush_lane : 1 - flush_lane;
        $display("[%0t] flush_edges: case %0d, flush on lane %0d, %s", $time, index, flush_lane,
                 second == 0 ? "no second flush" :
                 (second == 3 ? "a second flush on both lanes on the edge after" :
                  $sformatf("a second flush on lane %0d on the edge after", second == 1 ? 1 - flush_lane : flush_lane)));

        // Cells of this case: confirmers in bank 1, origin probes in bank 2, drops in bank 0
        clear_used();
        find_spread(1, 16'd0, 7, 600 + index);
        for (int slot = 0; slot < 7; slot++)
            confirmers[slot] = defect_at(found_x[slot], found_y[slot]);
        find_spread(2, 16'd0, 7, 600 + index);
        for (int slot = 0; slot < 7; slot++)
            probes[slot] = defect_at(found_x[slot], found_y[slot]);
        find_colliding(0, 400 + index, 16'd0, 8, 100000 + index * 64);
        holder = defect_at(found_x[0], found_y[0]);
        for (int slot = 0; slot < 7; slot++)
            spills[slot] = defect_at(found_x[slot + 1], found_y[slot + 1]);

        // Seed the confirmers on two dies, then fill the pool
        send(0, holder.record(0, 9));
        for (int slot = 0; slot < 7; slot++) begin
            if (kinds[slot] == 0) begin
                send(slot % 2, confirmers[slot].record(0, 20 + slot));
                send(slot % 2, confirmers[slot].record(1, 20 + slot));
            end
        end
        wait_lanes_empty();
        fill_pool(20, 20000);
        settle();
        if (model.pool_used != POOL_ENTRIES)
            fail("the pool is not full before the flush");

        // Build the slot records
        expected_drops = 0;
        for (int slot = 0; slot < 7; slot++) begin
            if (flushes[slot])
                records[slot] = flush_record();
            else if (kinds[slot] == 0)
                records[slot] = confirmers[slot].record(2, 30 + slot);
            else if (kinds[slot] == 1)
                records[slot] = spills[slot].record(slot, 9);
            else
                records[slot] = config_record(8 + slot, {20'(2048 * (slot + 1)), 20'(4096 * (index + 1))});
            if (slot < 5 && !flushes[slot] && kinds[slot] == 1)
                expected_drops++;
        end

        // Script the four edges around the flush
        step_record[lane_of[0]] = records[0];
        step_record[lane_of[1]] = records[1];
        add_step(1, step_record[0], 1, step_record[1], 1);
        step_record[flush_lane] = flush_record();
        step_record[lane_of[2]] = records[2];
        add_step(1, step_record[0], 1, step_record[1], 1);
        step_record[lane_of[3]] = records[3];
        step_record[lane_of[4]] = records[4];
        add_step(1, step_record[0], 1, step_record[1], 1);
        step_record[lane_of[5]] = records[5];
        step_record[lane_of[6]] = records[6];
        add_step(1, step_record[0], 1, step_record[1], 0);
        drops_before = model.drops_total;
        late_before = model.flush_edges_late;
        merged_before = model.flush_merged;
        summaries_before = board.expected_summaries;
        for (int slot = 0; slot < 7; slot++)
            $display("[%0t] flush_edges: slot %0d on lane %0d, %s", $time, slot, lane_of[slot],
                     flushes[slot] ? "flush" : slot_name(kinds[slot]));
        script_logging = 1;
        run_script();

        // The last two records wait for the lanes to reopen
        wait_lanes_empty();
        wait_ready();
        script_logging = 0;
        if (model.flush_edges_late != late_before + 1)
            fail("the model did not put the records of the edge after the flush before it");
        if (model.flush_merged != merged_before + (second != 0 ? 1 : 0))
            fail("the model did not take the second flush as part of the first");
        if (board.expected_summaries != summaries_before + 1)
            fail($sformatf("the model wrote %0d summaries for the flush", board.expected_summaries - summaries_before));
        if (model.drops_total - drops_before != expected_drops)
            fail($sformatf("%0d records dropped before the flush, %0d expected",
                           model.drops_total - drops_before, expected_drops));

        // Confirmers on three more dies, and a probe for each origin the slots may write
        for (int slot = 0; slot < 7; slot++) begin
            if (kinds[slot] == 0 && !flushes[slot]) begin
                for (int die = 3; die < 6; die++)
                    send(slot % 2, confirmers[slot].record(die, 40 + die));
            end
        end
        for (int slot = 0; slot < 7; slot++) begin
            send(slot % 2, probes[slot].record(0, 50));
            send(slot % 2, probes[slot].record(1, 51));
            send(slot % 2, probes[slot].record(8 + slot, 52, 0, model.live_origin[8 + slot]));
        end
        wait_lanes_empty();
        wait_reports();
        core_cycles(100);
        if (board.received_summaries != board.expected_summaries)
            fail($sformatf("%0d summaries for %0d flushes", board.received_summaries, board.expected_summaries));
        $display("[%0t] flush_edges: case %0d, %0d drops in its summary, %0d reports and %0d summaries so far",
                 $time, index, expected_drops, board.received_reports, board.received_summaries);
    endtask

    // Records on the edges around a flush, and a second flush on the edge after, on both lanes
    task automatic test_flush_edges();
        int index;
        start_design();
        index = 0;
        for (int round = 0; round < 3; round++) begin
            for (int flush_lane = 0; flush_lane < 2; flush_lane++) begin
                for (int second = 0; second < 4; second++) begin
                    flush_edges_case(index, round, flush_lane, second);
                    index++;
                end
            end
        end
        pass_test();
    endtask

    // Hold the report reset with the stream drained, so that the FIFO holds nothing to lose
    task automatic hold_report_reset();
        rpt_reset_all_lost = 1;
        stream_cut = 1;
        @(negedge rpt_clk);
        rpt_rst_n = 1'b0;
        rpt_cycles(2);
    endtask

    // End the report reset between edges
    task automatic release_report_reset();
        @(negedge rpt_clk);
        rpt_rst_n = 1'b1;
        @(posedge rpt_clk);
    endtask

    // Forget closed epochs whose summary was allowed to be lost and did not come. The summary
    // words of two clears with no drops are equal, so a later one would be taken for it.
    function automatic void forget_lost_summaries();
        while (board.epochs.size() > 1 && board.skippable(board.epochs[0]) &&
               board.epochs[0].outstanding() == 0)
            void'(board.epochs.pop_front());
    endfunction

    // One flush whose summary cannot enter the FIFO at once, because the FIFO is full (259
    // reports held with rpt_tready low) or its write side is held by a report reset, then a core
    // reset. Once the lanes reopen the summary must be in the FIFO and must survive the core
    // reset. Until then it is still in the core, where a core reset may lose it. In the release
    // variant the stream or the report reset is let go first, so that the summary enters and the
    // lanes reopen before the core reset.
    task automatic summary_reset_case(int index, bit report_reset, bit let_go);
        rda_defect defects [$];
        int        reports_before;
        int        summaries_before;
        int        expected_reports;
        int        per_bank;
        int        delay;
        int        length;
        int        flush_lane;
        int        waited;
        bit        reopened;
        longint    reopen_edge;
        longint    deadline;
        string     where;

        where = report_reset ? "report reset held" : "FIFO full";
        $display("[%0t] summary_reset: case %0d, %0s, %0s", $time, index, where,
                 let_go ? "released before the core reset" : "core reset with the summary held");

        // Set die threshold 2 from the next clear, and drain the stream
        tready_low = 0;
        tready_percent = 100;
        set_register(0, 'h12, 40'd2);
        set_register(1, 'h13, 40'd255);
        flush(pick(2));
        wait_lanes_empty();
        wait_ready();
        wait_reports();
        rpt_cycles(20);
        forget_lost_summaries();
        reports_before = board.received_reports;
        summaries_before = board.received_summaries;

        // Fill the FIFO and its three read registers with 259 reports, or hold the report reset
        expected_reports = 0;
        if (!report_reset) begin
            tready_low = 1;
            rpt_cycles(2);
            clear_used();
            per_bank = (259 + BANK_COUNT - 1) / BANK_COUNT;
            for (int b = 0; b < BANK_COUNT; b++) begin
                find_spread(b, 16'd0, per_bank, 700 + index * 8 + b);
                for (int i = 0; i < per_bank && defects.size() < 259; i++)
                    defects.push_back(defect_at(found_x[i], found_y[i]));
            end
            foreach (defects[i]) begin
                send(i % 2, defects[i].record(0, 10 + i % 50));
                send(i % 2, defects[i].record(1, 20 + i % 50));
            end
            wait_lanes_empty();
            core_cycles(300);
            expected_reports = 259;
            if (board.outstanding() != expected_reports)
                fail($sformatf("%0d reports owed before the flush, 259 expected", board.outstanding()));
            board.checkpoint();
            $display("[%0t] summary_reset: %0d reports held with rpt_tready low", $time, board.outstanding());
        end else begin
            hold_report_reset();
            core_cycles(10 + pick(30));

            // Leave single-die entries for the flush to clear, with no report to wait for
            clear_used();
            find_spread(index % BANK_COUNT, 16'd0, 6, 740 + index);
            for (int i = 0; i < 6; i++)
                send(i % 2, defect_at(found_x[i], found_y[i]).record(index % 16, 30));
            wait_lanes_empty();
            $display("[%0t] summary_reset: report reset held across the flush", $time);
        end

        // Flush, and watch for the lanes to reopen
        flush_lane = pick(2);
        flush(flush_lane);
        wait_lanes_empty();
        deadline = flush_edge + 700;
        while (flush_closing && core_cycle < deadline)
            @(posedge core_clk);
        reopened = !flush_closing;
        reopen_edge = reopened ? flush_edge + reopen_edges[$] : -1;
        if (reopened)
            $display("[%0t] summary_reset: flush on lane %0d, lanes reopened %0d edges after it", $time,
                     flush_lane, reopen_edges[$]);
        else
            $display("[%0t] summary_reset: flush on lane %0d, lanes still closed %0d edges after it", $time,
                     flush_lane, core_cycle - flush_edge);

        // Let the summary in, and wait for the lanes
        if (let_go) begin
            if (report_reset) begin
                core_cycles(pick(60));
                release_report_reset();
            end else begin
                longint words;
                words = received_words + 1 + pick(8);
                tready_low = 0;
                while (received_words < words)
                    @(posedge rpt_clk);
                tready_low = 1;
            end
            waited = 0;
            while (flush_closing) begin
                @(posedge core_clk);
                waited++;
                if (waited > 2000)
                    fail("lanes stayed closed after the summary could enter the FIFO");
            end
            if (!reopened) begin
                reopened = 1;
                reopen_edge = flush_edge + reopen_edges[$];
                $display("[%0t] summary_reset: lanes reopened %0d edges after the flush, once released", $time,
                         reopen_edges[$]);
            end
        end

        // Require every word once the lanes have reopened, since the summary is then in the FIFO
        if (reopened)
            board.checkpoint();

        // Apply a core reset 20 to 120 cycles later, for 1 to 4 edges
        delay = 20 + pick(101);
        length = 1 + pick(4);
        core_cycles(delay);
        if (reopened)
            $display("[%0t] summary_reset: core reset for %0d edges, %0d cycles after the lanes reopened", $time,
                     length, delay);
        else
            $display("[%0t] summary_reset: core reset for %0d edges, %0d cycles after the wait for the lanes",
                     $time, length, delay);
        pulse_core_reset(length);

        // Open the stream
        if (report_reset && !let_go) begin
            core_cycles(10 + pick(40));
            release_report_reset();
        end
        tready_low = 0;
        tready_percent = 100;
        waited = 0;
        while (board.outstanding() != 0 && waited < 2000) begin
            @(posedge rpt_clk);
            waited++;
        end
        rpt_cycles(300);

        // Check every report, then the summary if the lanes had reopened
        if (board.outstanding() != 0) begin
            if (board.received_reports - reports_before == expected_reports)
                fail($sformatf("summary lost across the core reset after %0d reports, the lanes had reopened %0d edges after the flush",
                               expected_reports, reopen_edge - flush_edge));
            fail($sformatf("%0d words never came out after the core reset, first %s", board.outstanding(),
                           board.first_outstanding()));
        end
        if (board.received_reports - reports_before != expected_reports)
            fail($sformatf("%0d reports after the core reset, %0d expected",
                           board.received_reports - reports_before, expected_reports));
        $display("[%0t] summary_reset: case %0d, %0d reports and %0d summaries after the core reset, summary %0s",
                 $time, index, board.received_reports - reports_before,
                 board.received_summaries - summaries_before, reopened ? "required" : "allowed to be lost");
        forget_lost_summaries();
    endtask

    // Flush summaries across a core reset, with a full FIFO and with the report reset held
    task automatic test_summary_reset();
        start_design();
        run_summary_reset_cases();
        pass_test();
    endtask

    // Flush summaries across a core reset, on a running design
    task automatic run_summary_reset_cases();
        string only;
        int    cases;
        only = "";
        cases = 6;
        void'($value$plusargs("case=%s", only));
        void'($value$plusargs("cases=%d", cases));
        for (int index = 0; index < cases; index++) begin
            bit report_reset;
            report_reset = index % 2 == 1;
            if (only == "" || only == (report_reset ? "report_reset" : "full"))
                summary_reset_case(index, report_reset, index % 4 >= 2);
        end
    endtask

    // Handshakes of lane 0 over a measured burst
    bit     burst_watch = 0;
    longint burst_edge = 0;
    longint burst_taken = 0;
    longint burst_first = -1;
    longint burst_last = -1;
    longint burst_edges [$];

    always @(posedge core_clk) begin
        if (burst_watch) begin
            burst_edge++;
            if (det0_valid === 1'b1 && det0_ready === 1'b1) begin
                if (burst_first < 0)
                    burst_first = burst_edge;
                burst_last = burst_edge;
                burst_taken++;
                burst_edges.push_back(burst_edge);
            end
        end
    end

    // Send one record for each cell on lane 0 at full rate, and time the handshakes from the
    // first to the last
    task automatic confirm_burst(rda_defect cells [$], int die, output longint span);
        int reports_before;
        reports_before = model.reports;
        burst_edge = 0;
        burst_taken = 0;
        burst_first = -1;
        burst_last = -1;
        burst_edges.delete();
        lane_gap_percent = 0;
        @(posedge core_clk);
        burst_watch = 1;
        foreach (cells[i])
            send(0, cells[i].record(die, 40 + i % 100));
        wait_lanes_empty();
        core_cycles(2);
        burst_watch = 0;
        if (burst_taken != cells.size())
            fail($sformatf("lane 0 took %0d records of a burst of %0d", burst_taken, cells.size()));
        if (model.reports - reports_before != cells.size())
            fail($sformatf("%0d records of the burst confirm their entry, %0d expected",
                           model.reports - reports_before, cells.size()));
        span = burst_last - burst_first + 1;
    endtask

    // Cells of one bank, each seen on dies 0 and 1 with gaps, then a third die for every cell at
    // full rate. The span runs from the first to the last handshake of the burst, so the
    // pipeline's latency lies outside it. Two edges allow for one fall of the registered ready.
    task automatic confirm_in_buckets(int bank, int count);
        rda_defect cells [$];
        longint    span;
        clear_used();
        find_spread(bank, 16'd0, count, 800);
        for (int i = 0; i < count; i++)
            cells.push_back(defect_at(found_x[i], found_y[i]));
        lane_gap_percent = 50;
        for (int die = 0; die < 2; die++) begin
            foreach (cells[i])
                send((i + die) % 2, cells[i].record(die, 20 + die));
        end
        wait_lanes_empty();
        settle();
        $display("[%0t] confirm_rate: %0d candidates in the buckets of bank %0d", $time, count, bank);
        confirm_burst(cells, 2, span);
        $display("[%0t] confirm_rate: bank %0d took %0d confirming records in %0d edges", $time, bank, count,
                 span);
        $display("FIGURE confirm_per_cycle %0.3f", real'(count) / real'(span));
        if (span > count + 2)
            fail($sformatf("bank took %0d confirming records in %0d edges, one a cycle allows %0d",
                           count, span, count + 2));
        wait_reports();
    endtask

    // The same for pool entries one hop down their chains. The pool walks every record, which
    // takes 2h + 2 = 4 cycles at one hop, and no record can take its bypass. Records held between
    // the pins and the pool put the first handshakes ahead of the walks, so the rate is timed
    // over the middle half of the burst, where each handshake waits for one walk.
    task automatic confirm_in_pool(int bank, int count);
        rda_defect bases [$];
        rda_defect pooled [$];
        longint    span;
        longint    middle_span;
        int        middle;
        for (int i = 0; i < count; i++) begin
            find_colliding(bank, i, 16'd0, 2, 40000 + i * 20);
            bases.push_back(defect_at(found_x[0], found_y[0]));
            pooled.push_back(defect_at(found_x[1], found_y[1]));
        end
        lane_gap_percent = 50;
        for (int i = 0; i < count; i++) begin
            send(i % 2, bases[i].record(0, 10));
            send(i % 2, pooled[i].record(0, 20));
            send(i % 2, pooled[i].record(1, 21));
        end
        wait_lanes_empty();
        settle();
        for (int i = 0; i < count; i++) begin
            if (model.depth_of(pooled[i].record(2, 0)) != 1)
                fail($sformatf("pooled cell %0d is %0d hops down its chain, 1 expected", i,
                               model.depth_of(pooled[i].record(2, 0))));
        end
        $display("[%0t] confirm_rate: %0d candidates one hop down the chains of bank %0d", $time, count, bank);
        confirm_burst(pooled, 2, span);
        middle = count / 2;
        middle_span = burst_edges[count / 4 + middle] - burst_edges[count / 4];
        $display("[%0t] confirm_rate: pool took %0d confirming records in %0d edges, the middle %0d in %0d edges",
                 $time, count, span, middle, middle_span);
        $display("FIGURE pool_confirm_per_cycle %0.3f", real'(middle) / real'(middle_span));
        if (middle_span > middle * 4 + 2)
            fail($sformatf("pool took %0d confirming records in %0d edges, below the walk rate of one in 4 cycles",
                           middle, middle_span));
        wait_reports();
    endtask

    // Bursts in which every record confirms its entry, with the report stream open
    task automatic test_confirm_rate();
        start_design();
        run_confirm_rate();
        pass_test();
    endtask

    // Confirm every record's entry at full rate, in buckets and then in the pool
    task automatic run_confirm_rate();
        int    count;
        string part;
        count = 200;
        part = "";
        void'($value$plusargs("confirms=%d", count));
        void'($value$plusargs("part=%s", part));
        set_register(0, 'h12, 40'd3);
        set_register(1, 'h13, 40'd255);
        flush(0);
        wait_lanes_empty();
        wait_ready();
        wait_reports();
        tready_low = 0;
        tready_percent = 100;
        if (part != "pool")
            confirm_in_buckets(1, count);
        if (part != "bank") begin
            flush(1);
            wait_lanes_empty();
            wait_ready();
            wait_reports();
            confirm_in_pool(1, count);
        end
    endtask

    // Seed both generators from a run's seed
    function automatic void seed_random(int value);
        random_state = 32'h9e37_79b9 ^ (32'(value) * 32'h0101_0101);
        if (random_state == 0)
            random_state = 32'h1;
        ready_state = random_state ^ 32'h5bd1_e995;
    endfunction

    // Detections accepted and edges spent in the random traffic of every round
    longint random_detections = 0;
    longint random_edges = 0;
    longint random_closed_edges = 0;
    bit     random_counting = 0;

    always @(posedge core_clk) begin
        if (random_counting && flush_closing)
            random_closed_edges++;
    end

    // Mixed random traffic, one round for each seed from +seed on
    task automatic test_random();
        for (int round = 0; round < rounds; round++) begin
            seed_random(seed + round);
            $display("[%0t] random: round %0d of %0d, seed %0d", $time, round + 1, rounds, seed + round);
            random_round();
            finish_test();
        end
        $display("[%0t] random: %0d detections accepted in %0d edges of traffic, %0d of them with the lanes closed by a flush",
                 $time, random_detections, random_edges, random_closed_edges);
        $display("FIGURE random_accepted_per_cycle %0.3f", real'(random_detections) / real'(random_edges));
        $display("BENCH PASS");
        $finish;
    endtask

    task automatic random_round();
        rda_defect  defects [$];
        int         records;
        longint     start_count;
        longint     start_edge;
        start_design();
        start_count = accepted_detections;
        start_edge = core_cycle;
        random_counting = 1;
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
        random_detections += accepted_detections - start_count;
        random_edges += core_cycle - start_edge;
        random_counting = 0;
        lane_gap_percent = 0;
    endtask

    // Run the test named by +test

    initial begin
        $timeformat(-9, 1, " ns", 0);
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        seed_random(seed);
        watchdog_cycles = (test_name == "pool_full") ? 500000 : 60000;
        if (test_name == "flush_edges" || test_name == "summary_reset" || test_name == "core_reset")
            watchdog_cycles = 200000;
        void'($value$plusargs("rounds=%d", rounds));
        if (test_name == "random")
            watchdog_cycles = 60000 * rounds;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (core_cycle > 0);
        $display("[%0t] %s: core clock %0.3f ns, report clock %0.1f ns, seed %0d, %0d banks", $time,
                 test_name, core_period, rpt_period, seed, BANK_COUNT);
        case (test_name)
            "workload":      test_workload();
            "hot_bucket":    test_hot_bucket();
            "chain":         test_chain();
            "pool_full":     test_pool_full();
            "config_flush":  test_config_flush();
            "threshold":     test_threshold();
            "boxes":         test_boxes();
            "core_reset":    test_core_reset();
            "rpt_reset":     test_rpt_reset();
            "backpressure":  test_backpressure();
            "random":        test_random();
            "flush_edges":   test_flush_edges();
            "summary_reset": test_summary_reset();
            "confirm_rate":  test_confirm_rate();
            default:         fail({"unknown test ", test_name});
        endcase
    end

endmodule
