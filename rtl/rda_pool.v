// Overflow pool

module rda_pool #(
    parameter BANK_COUNT = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire [1:0]                 live_tolerance,
    input  wire [4:0]                 live_die_threshold,
    input  wire [7:0]                 live_peak_threshold,

    input  wire [BANK_COUNT-1:0]      req_valid,
    input  wire [BANK_COUNT-1:0]      req_ack,
    input  wire [BANK_COUNT*10-1:0]   req_link,
    input  wire [BANK_COUNT*48-1:0]   req_record,
    output wire [BANK_COUNT-1:0]      req_credit,

    output wire [BANK_COUNT-1:0]      update_valid,
    output wire [BANK_COUNT*9-1:0]    update_bucket,
    output wire [BANK_COUNT*9-1:0]    update_index,

    output wire                       rpt_valid,
    output wire [1:0]                 rpt_reason,
    output wire [8:0]                 rpt_bucket,
    output wire [63:0]                rpt_entry,
    input  wire                       rpt_credit,

    output wire                       free_pop,
    input  wire                       free_valid,
    input  wire [8:0]                 free_index,
    output wire                       drop,

    input  wire                       clear_active,
    output wire                       idle,

    output wire                       mem_rd_en,
    output wire [8:0]                 mem_rd_addr,
    input  wire [63:0]                mem_rd_data,
    output wire                       mem_wr_en,
    output wire [8:0]                 mem_wr_addr,
    output wire [63:0]                mem_wr_data
);

    localparam [2:0] CREDITS = 3'd4;
    localparam SLOTS = BANK_COUNT * 4;

    localparam [1:0] PHASE_START   = 2'd0;
    localparam [1:0] PHASE_ISSUE   = 2'd1;
    localparam [1:0] PHASE_WAIT    = 2'd2;
    localparam [1:0] PHASE_COMPARE = 2'd3;

    // Count the dies of a bitmap
    function [4:0] die_count;
        input [15:0] dies;
        reg   [2:0]  quarter0;
        reg   [2:0]  quarter1;
        reg   [2:0]  quarter2;
        reg   [2:0]  quarter3;
        begin
            quarter0  = {2'b00, dies[0]}  + {2'b00, dies[1]}  + {2'b00, dies[2]}  + {2'b00, dies[3]};
            quarter1  = {2'b00, dies[4]}  + {2'b00, dies[5]}  + {2'b00, dies[6]}  + {2'b00, dies[7]};
            quarter2  = {2'b00, dies[8]}  + {2'b00, dies[9]}  + {2'b00, dies[10]} + {2'b00, dies[11]};
            quarter3  = {2'b00, dies[12]} + {2'b00, dies[13]} + {2'b00, dies[14]} + {2'b00, dies[15]};
            die_count = {2'b00, quarter0} + {2'b00, quarter1} + {2'b00, quarter2} + {2'b00, quarter3};
        end
    endfunction

    // Request queues, one a bank, each item {ack, link, record}
    wire [BANK_COUNT-1:0]    head_valid;
    wire [BANK_COUNT*59-1:0] head_item;
    wire [BANK_COUNT-1:0]    queue_pop;

    genvar bank;
    generate
        for (bank = 0; bank < BANK_COUNT; bank = bank + 1) begin : gen_queue
            reg [58:0] item [0:3];
            reg [1:0]  write_ptr;
            reg [1:0]  read_ptr;
            reg [2:0]  count;

            always @(posedge clk) begin
                if (req_valid[bank]) begin
                    item[write_ptr] <= {req_ack[bank], req_link[bank*10 +: 10], req_record[bank*48 +: 48]};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_ptr <= 2'd0;
                    read_ptr  <= 2'd0;
                    count     <= 3'd0;
                end else begin
                    if (req_valid[bank]) begin
                        write_ptr <= write_ptr + 2'd1;
                    end
                    if (queue_pop[bank]) begin
                        read_ptr <= read_ptr + 2'd1;
                    end
                    count <= count + {2'b00, req_valid[bank]} - {2'b00, queue_pop[bank]};
                end
            end

            assign head_valid[bank]         = (count != 3'd0);
            assign head_item[bank*59 +: 59] = item[read_ptr];
        end
    endgenerate

    // Pick the next bank after the last one served
    reg [2:0] last_grant;
    reg [2:0] grant_high;
    reg [2:0] grant_low;
    reg       found_high;
    reg       found_low;
    integer   scan;

    always @(*) begin
        found_high = 1'b0;
        found_low  = 1'b0;
        grant_high = 3'd0;
        grant_low  = 3'd0;
        for (scan = 0; scan < BANK_COUNT; scan = scan + 1) begin
            if (!found_high && head_valid[scan] && (scan > last_grant)) begin
                found_high = 1'b1;
                grant_high = scan[2:0];
            end
            if (!found_low && head_valid[scan]) begin
                found_low  = 1'b1;
                grant_low  = scan[2:0];
            end
        end
    end

    wire [2:0] grant = found_high ? grant_high : grant_low;

    // Request in service
    reg        cur_valid;
    reg [1:0]  cur_phase;
    reg [2:0]  cur_bank;
    reg [58:0] cur_item;
    reg [8:0]  hop_index;
    reg        seen_same_key;

    wire        cur_ack    = cur_item[58];
    wire [9:0]  cur_link   = cur_item[57:48];
    wire [47:0] cur_record = cur_item[47:0];
    wire [8:0]  cur_bucket = cur_record[26:18];

    wire [BANK_COUNT-1:0] cur_bank_bit = {{(BANK_COUNT-1){1'b0}}, 1'b1} << cur_bank;

    wire in_start   = cur_valid & (cur_phase == PHASE_START);
    wire in_issue   = cur_valid & (cur_phase == PHASE_ISSUE);
    wire in_compare = cur_valid & (cur_phase == PHASE_COMPARE);

    // Newest result, which is also the merge loop register
    reg        last_eligible;
    reg        last_new;
    reg [60:0] last_body;
    reg [8:0]  last_index;
    reg [2:0]  last_bank;
    reg [8:0]  last_bucket;
    reg [15:0] source_dies;
    reg [7:0]  source_peak;

    // Pending-link table, four slots a bank
    reg [SLOTS-1:0] table_valid;
    reg [8:0]       table_bucket [0:SLOTS-1];
    reg [8:0]       table_link   [0:SLOTS-1];

    wire [SLOTS-1:0] table_hit;
    wire [SLOTS-1:0] table_retire;
    reg  [SLOTS-1:0] table_free;
    reg  [8:0]       table_hit_link;
    reg              table_found;
    integer          slot;
    integer          way;

    genvar entry;
    generate
        for (entry = 0; entry < SLOTS; entry = entry + 1) begin : gen_table_match
            assign table_hit[entry]    = table_valid[entry] & cur_bank_bit[entry / 4] &
                                         (table_bucket[entry] == cur_bucket);
            assign table_retire[entry] = table_hit[entry] & (table_link[entry] == cur_link[8:0]);
        end
    endgenerate

    // Find the chain's newest link and the first free slot of each bank
    always @(*) begin
        table_hit_link = 9'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (table_hit[slot]) begin
                table_hit_link = table_hit_link | table_link[slot];
            end
        end
        table_free = {SLOTS{1'b0}};
        for (slot = 0; slot < BANK_COUNT; slot = slot + 1) begin
            table_found = 1'b0;
            for (way = 0; way < 4; way = way + 1) begin
                if (!table_found && !table_valid[slot*4 + way]) begin
                    table_found = 1'b1;
                    table_free[slot*4 + way] = 1'b1;
                end
            end
        end
    end

    wire       chain_listed = |table_hit;
    wire [9:0] start_link   = chain_listed ? {1'b1, table_hit_link} : cur_link;

    // Merge into the newest result at the start, else into the hop just read.
    // A hop is read at least two edges after the newest result was registered,
    // so its write has landed and the read data needs no bypass.
    reg  [60:0] read_data;
    wire [60:0] source_body = (cur_phase == PHASE_START) ? last_body : read_data;

    wire        merge_empty;
    wire        merge_key_equal;
    wire        merge_match;
    wire [63:0] merge_result;

    rda_merge u_merge (
        .entry       ({2'b00, source_body, 1'b0}),
        .record      (cur_record),
        .tolerance   (live_tolerance),
        .entry_empty (merge_empty),
        .key_equal   (merge_key_equal),
        .match       (merge_match),
        .result      (merge_result)
    );

    // Decide the step of the request in service
    wire last_same_chain = last_eligible & (last_bank == cur_bank) & (last_bucket == cur_bucket);
    wire ack_done        = in_start & cur_ack;
    wire bypass_hit      = in_start & ~cur_ack & last_same_chain & merge_match;
    wire start_walk      = in_start & ~cur_ack & ~bypass_hit & start_link[9];
    wire walk_match      = in_compare & merge_match;
    wire next_hop        = in_compare & ~merge_match & source_body[60];
    wire need_alloc      = (in_start & ~cur_ack & ~bypass_hit & ~start_link[9]) |
                           (in_compare & ~merge_match & ~source_body[60]);
    wire allocate        = need_alloc & free_valid;
    wire dropped         = need_alloc & ~free_valid;
    wire result_now      = bypass_hit | walk_match | allocate;
    wire cur_done        = ack_done | bypass_hit | walk_match | need_alloc;
    wire credit_now      = ack_done | bypass_hit | walk_match | dropped;

    assign free_pop = allocate;

    // Read the next hop before the match is known. A spare read is harmless and
    // keeps the match off the macro address pins.
    wire hop_read = in_compare & source_body[60];

    assign mem_rd_en   = in_issue | hop_read;
    assign mem_rd_addr = in_issue ? hop_index : source_body[59:51];

    always @(posedge clk) begin
        read_data <= mem_rd_data[61:1];
    end

    // Load the next request
    reg [2:0] report_credits;

    wire load = (|head_valid) & (report_credits != 3'd0) & (~cur_valid | cur_done);

    generate
        for (bank = 0; bank < BANK_COUNT; bank = bank + 1) begin : gen_pop
            assign queue_pop[bank] = load & (grant == bank);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_valid  <= 1'b0;
            cur_phase  <= PHASE_START;
            last_grant <= 3'd0;
        end else begin
            if (load) begin
                cur_valid  <= 1'b1;
                cur_phase  <= PHASE_START;
                last_grant <= grant;
            end else if (cur_done) begin
                cur_valid  <= 1'b0;
                cur_phase  <= PHASE_START;
            end else if (start_walk) begin
                cur_phase  <= PHASE_ISSUE;
            end else if (in_issue | next_hop) begin
                cur_phase  <= PHASE_WAIT;
            end else if (cur_valid & (cur_phase == PHASE_WAIT)) begin
                cur_phase  <= PHASE_COMPARE;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            cur_bank <= grant;
            cur_item <= head_item[grant*59 +: 59];
        end
    end

    // Track the hop being read
    always @(posedge clk) begin
        if (start_walk) begin
            hop_index     <= start_link[8:0];
            seen_same_key <= 1'b0;
        end else if (next_hop) begin
            hop_index     <= source_body[59:51];
            seen_same_key <= seen_same_key | merge_key_equal;
        end
    end

    // Build a new chain head from the record
    wire [15:0] record_die_bit = 16'd1 << cur_record[47:44];
    wire [60:0] fresh_body     = {start_link, record_die_bit, cur_record[7:0], cur_record[43:27], cur_record[17:8]};

    // Register the result
    always @(posedge clk) begin
        if (!rst_n) begin
            last_eligible <= 1'b0;
            last_new      <= 1'b0;
        end else begin
            last_new <= result_now;
            if (clear_active) begin
                last_eligible <= 1'b0;
            end else if (result_now) begin
                last_eligible <= ~walk_match | ~seen_same_key;
            end
        end
    end

    always @(posedge clk) begin
        if (result_now) begin
            last_body   <= allocate ? fresh_body : merge_result[61:1];
            last_bank   <= cur_bank;
            last_bucket <= cur_bucket;
            source_dies <= source_body[50:35];
            source_peak <= source_body[34:27];
        end
        if (allocate) begin
            last_index <= free_index;
        end else if (walk_match) begin
            last_index <= hop_index;
        end
    end

    // Keep the newest link of each chain until the bank acknowledges it
    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (allocate & (table_hit[slot] | (~chain_listed & table_free[slot] & cur_bank_bit[slot / 4]))) begin
                table_bucket[slot] <= cur_bucket;
                table_link[slot]   <= free_index;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= {SLOTS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (clear_active) begin
                    table_valid[slot] <= 1'b0;
                end else if (allocate & ~chain_listed & table_free[slot] & cur_bank_bit[slot / 4]) begin
                    table_valid[slot] <= 1'b1;
                end else if (ack_done & table_retire[slot]) begin
                    table_valid[slot] <= 1'b0;
                end
            end
        end
    end

    // Confirm outside the loop
    wire [15:0] result_dies  = last_body[50:35];
    wire [7:0]  result_peak  = last_body[34:27];
    wire [4:0]  result_count = die_count(result_dies);
    wire [4:0]  source_count = die_count(source_dies);

    wire result_by_count  = (result_count >= 5'd2) & (result_count >= live_die_threshold);
    wire result_by_peak   = (result_peak > live_peak_threshold);
    wire result_confirmed = (result_count >= 5'd2) & (result_by_count | result_by_peak);
    wire source_confirmed = (source_count >= 5'd2) &
                            ((source_count >= live_die_threshold) | (source_peak > live_peak_threshold));

    wire [1:0] result_state = (result_dies == 16'd0) ? 2'b00 :
                              (result_count == 5'd1) ? 2'b01 :
                              result_confirmed       ? 2'b11 : 2'b10;

    wire report = last_new & result_confirmed & ~source_confirmed;

    // Write the result back
    assign mem_wr_en   = last_new;
    assign mem_wr_addr = last_index;
    assign mem_wr_data = {result_state, last_body, 1'b0};

    // Take a report credit with each request and return it when no report follows
    wire report_return_done  = ack_done | dropped;
    wire report_return_write = last_new & ~report;

    always @(posedge clk) begin
        if (!rst_n) begin
            report_credits <= CREDITS;
        end else begin
            report_credits <= report_credits + {2'b00, report_return_done} + {2'b00, report_return_write} +
                              {2'b00, rpt_credit} - {2'b00, load};
        end
    end

    // Send reports
    reg        rpt_valid_q;
    reg [1:0]  rpt_reason_q;
    reg [8:0]  rpt_bucket_q;
    reg [60:0] rpt_body_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid_q <= 1'b0;
        end else begin
            rpt_valid_q <= report;
        end
    end

    always @(posedge clk) begin
        if (report) begin
            rpt_reason_q <= {result_by_peak, result_by_count};
            rpt_bucket_q <= last_bucket;
            rpt_body_q   <= last_body;
        end
    end

    assign rpt_valid  = rpt_valid_q;
    assign rpt_reason = rpt_reason_q;
    assign rpt_bucket = rpt_bucket_q;
    assign rpt_entry  = {2'b11, rpt_body_q, 1'b0};

    // Send link updates, credits and drops
    reg [BANK_COUNT-1:0] update_valid_q;
    reg [8:0]            update_bucket_q;
    reg [8:0]            update_index_q;
    reg [BANK_COUNT-1:0] req_credit_q;
    reg                  drop_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid_q <= {BANK_COUNT{1'b0}};
            req_credit_q   <= {BANK_COUNT{1'b0}};
            drop_q         <= 1'b0;
        end else begin
            for (slot = 0; slot < BANK_COUNT; slot = slot + 1) begin
                update_valid_q[slot] <= allocate & cur_bank_bit[slot];
                req_credit_q[slot]   <= credit_now & cur_bank_bit[slot];
            end
            drop_q <= dropped;
        end
    end

    always @(posedge clk) begin
        if (allocate) begin
            update_bucket_q <= cur_bucket;
            update_index_q  <= free_index;
        end
    end

    assign update_valid  = update_valid_q;
    assign update_bucket = {BANK_COUNT{update_bucket_q}};
    assign update_index  = {BANK_COUNT{update_index_q}};
    assign req_credit    = req_credit_q;
    assign drop          = drop_q;

    // Flag an empty pool
    reg idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= ~(|head_valid) & ~cur_valid & ~last_new & ~rpt_valid_q &
                      ~(|update_valid_q) & ~(|req_credit_q) & ~drop_q &
                      ~(|table_valid) & (report_credits == CREDITS);
        end
    end

    assign idle = idle_q;

endmodule
