// Bucket bank

module rda_bank #(
    parameter REPORT_CREDITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  live_tolerance,
    input  wire [4:0]  live_die_threshold,
    input  wire [7:0]  live_peak_threshold,

    input  wire        in_valid,
    input  wire [47:0] in_record,
    output wire        in_credit,

    output wire        req_valid,
    output wire        req_ack,
    output wire [9:0]  req_link,
    output wire [47:0] req_record,
    input  wire        req_credit,

    input  wire        update_valid,
    input  wire [8:0]  update_bucket,
    input  wire [8:0]  update_index,

    output wire        rpt_valid,
    output wire [1:0]  rpt_reason,
    output wire [8:0]  rpt_bucket,
    output wire [63:0] rpt_entry,
    input  wire        rpt_credit,

    input  wire        clear_active,
    input  wire [8:0]  clear_addr,
    output wire        idle,

    output wire        mem_rd_en,
    output wire [8:0]  mem_rd_addr,
    input  wire [63:0] mem_rd_data,
    output wire        mem_wr_en,
    output wire [8:0]  mem_wr_addr,
    output wire [63:0] mem_wr_data
);

    localparam [2:0] POOL_CREDITS = 3'd4;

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

    // Queue records from the crossbar
    reg [47:0] queue_record [0:3];
    reg [1:0]  queue_write_ptr;
    reg [1:0]  queue_read_ptr;
    reg [2:0]  queue_count;

    // Buffer link updates from the pool
    reg [17:0] update_entry [0:3];
    reg [1:0]  update_write_ptr;
    reg [1:0]  update_read_ptr;
    reg [2:0]  update_count;

    reg [2:0]  pool_credits;
    reg [3:0]  report_credits;

    wire [47:0] queue_head  = queue_record[queue_read_ptr];
    wire [17:0] update_head = update_entry[update_read_ptr];

    // Issue link updates ahead of records
    wire update_waiting = (update_count != 3'd0);
    wire issue_update   = update_waiting & ~clear_active;
    // Spend a report credit on the cycle it returns, to keep the loop to the report
    // multiplexer within the credits
    wire report_credit_free = (report_credits != 4'd0) | rpt_credit;
    wire issue_record   = ~update_waiting & ~clear_active & (queue_count != 3'd0) &
                          (pool_credits != 3'd0) & report_credit_free;

    assign mem_rd_en   = issue_update | issue_record;
    assign mem_rd_addr = update_waiting ? update_head[17:9] : queue_head[26:18];

    // A link update travels as a record with its bucket and its new index in bits 8:0
    wire [47:0] issue_op = update_waiting ? {21'd0, update_head[17:9], 9'd0, update_head[8:0]} : queue_head;

    always @(posedge clk) begin
        if (in_valid) begin
            queue_record[queue_write_ptr] <= in_record;
        end
        if (update_valid) begin
            update_entry[update_write_ptr] <= {update_bucket, update_index};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write_ptr  <= 2'd0;
            queue_read_ptr   <= 2'd0;
            queue_count      <= 3'd0;
            update_write_ptr <= 2'd0;
            update_read_ptr  <= 2'd0;
            update_count     <= 3'd0;
        end else begin
            if (in_valid) begin
                queue_write_ptr <= queue_write_ptr + 2'd1;
            end
            if (issue_record) begin
                queue_read_ptr <= queue_read_ptr + 2'd1;
            end
            queue_count <= queue_count + {2'b00, in_valid} - {2'b00, issue_record};

            if (update_valid) begin
                update_write_ptr <= update_write_ptr + 2'd1;
            end
            if (issue_update) begin
                update_read_ptr <= update_read_ptr + 2'd1;
            end
            update_count <= update_count + {2'b00, update_valid} - {2'b00, issue_update};
        end
    end

    // Read stage
    reg        read_valid;
    reg        read_update;
    reg [47:0] read_op;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= mem_rd_en;
        end
    end

    always @(posedge clk) begin
        if (mem_rd_en) begin
            read_update <= issue_update;
            read_op     <= issue_op;
        end
    end

    // Merge stage and the result history, newest first
    reg        merge_valid;
    reg        merge_update;
    reg [47:0] merge_op;
    reg [3:0]  merge_select;
    reg [60:0] read_data;

    reg        result_valid;
    reg        result_update;
    reg        result_to_pool;
    reg [47:0] result_op;
    reg [60:0] result_body;
    reg [15:0] source_dies;
    reg [7:0]  source_peak;

    reg        older_valid;
    reg [8:0]  older_bucket;
    reg [60:0] older_body;
    reg [60:0] oldest_body;

    wire [8:0] read_bucket   = read_op[26:18];
    wire [8:0] merge_bucket  = merge_op[26:18];
    wire [8:0] result_bucket = result_op[26:18];

    // Compare buckets one stage ahead of the merge
    wire hit_newest = merge_valid & (merge_bucket == read_bucket);
    wire hit_newer  = result_valid & (result_bucket == read_bucket);
    wire hit_older  = older_valid & (older_bucket == read_bucket);

    wire [3:0] select_next;
    assign select_next[0] = hit_newest;
    assign select_next[1] = ~hit_newest & hit_newer;
    assign select_next[2] = ~hit_newest & ~hit_newer & hit_older;
    assign select_next[3] = ~hit_newest & ~hit_newer & ~hit_older;

    always @(posedge clk) begin
        read_data <= mem_rd_data[61:1];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            merge_update <= read_update;
            merge_op     <= read_op;
            merge_select <= select_next;
        end
    end

    // Take the newest copy of the bucket
    wire [60:0] source_body = ({61{merge_select[0]}} & result_body) |
                              ({61{merge_select[1]}} & older_body) |
                              ({61{merge_select[2]}} & oldest_body) |
                              ({61{merge_select[3]}} & read_data);

    wire        merge_empty;
    wire        merge_key_equal;
    wire        merge_match;
    wire [63:0] merge_result;

    rda_merge u_merge (
        .entry       ({2'b00, source_body, 1'b0}),
        .record      (merge_op),
        .tolerance   (live_tolerance),
        .entry_empty (merge_empty),
        .key_equal   (merge_key_equal),
        .match       (merge_match),
        .result      (merge_result)
    );

    wire        merge_taken  = merge_empty | merge_match;
    wire [60:0] linked_body  = {1'b1, merge_op[8:0], source_body[50:0]};
    wire [60:0] merged_body  = merge_update ? linked_body :
                               merge_taken  ? merge_result[61:1] : source_body;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            older_valid  <= 1'b0;
        end else begin
            result_valid <= merge_valid;
            older_valid  <= result_valid;
        end
    end

    always @(posedge clk) begin
        if (merge_valid) begin
            result_update  <= merge_update;
            result_to_pool <= ~merge_update & ~merge_taken;
            result_op      <= merge_op;
            result_body    <= merged_body;
            source_dies    <= source_body[50:35];
            source_peak    <= source_body[34:27];
        end
        if (result_valid) begin
            older_bucket <= result_bucket;
            older_body   <= result_body;
        end
        if (older_valid) begin
            oldest_body <= older_body;
        end
    end

    // Confirm outside the loop
    wire [15:0] result_dies  = result_body[50:35];
    wire [7:0]  result_peak  = result_body[34:27];
    wire [4:0]  result_count = die_count(result_dies);
    wire [4:0]  source_count = die_count(source_dies);

    wire result_by_count = (result_count >= 5'd2) & (result_count >= live_die_threshold);
    wire result_by_peak  = (result_peak > live_peak_threshold);
    wire result_confirmed = (result_count >= 5'd2) & (result_by_count | result_by_peak);
    wire source_confirmed = (source_count >= 5'd2) &
                            ((source_count >= live_die_threshold) | (source_peak > live_peak_threshold));

    wire [1:0] result_state = (result_dies == 16'd0) ? 2'b00 :
                              (result_count == 5'd1) ? 2'b01 :
                              result_confirmed       ? 2'b11 : 2'b10;

    wire report = result_valid & result_confirmed & ~source_confirmed;

    // Write the result back, or clear the bucket
    assign mem_wr_en   = clear_active | result_valid;
    assign mem_wr_addr = clear_active ? clear_addr : result_bucket;
    assign mem_wr_data = clear_active ? 64'd0 : {result_state, result_body, 1'b0};

    // Return credits
    wire pool_return   = result_valid & ~result_update & ~result_to_pool;
    wire report_return = result_valid & ~result_update & ~report;

    always @(posedge clk) begin
        if (!rst_n) begin
            pool_credits   <= POOL_CREDITS;
            report_credits <= REPORT_CREDITS[3:0];
        end else begin
            pool_credits   <= pool_credits + {2'b00, pool_return} + {2'b00, req_credit} - {2'b00, issue_record};
            report_credits <= report_credits + {3'b000, report_return} + {3'b000, rpt_credit} - {3'b000, issue_record};
        end
    end

    // Send requests and acknowledgements to the pool
    reg        req_valid_q;
    reg        req_ack_q;
    reg [9:0]  req_link_q;
    reg [47:0] req_record_q;

    wire send_request = result_valid & (result_update | result_to_pool);

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= send_request;
        end
    end

    always @(posedge clk) begin
        if (send_request) begin
            req_ack_q    <= result_update;
            req_link_q   <= result_body[60:51];
            req_record_q <= result_op;
        end
    end

    assign req_valid  = req_valid_q;
    assign req_ack    = req_ack_q;
    assign req_link   = req_link_q;
    assign req_record = req_record_q;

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
            rpt_bucket_q <= result_bucket;
            rpt_body_q   <= result_body;
        end
    end

    assign rpt_valid  = rpt_valid_q;
    assign rpt_reason = rpt_reason_q;
    assign rpt_bucket = rpt_bucket_q;
    assign rpt_entry  = {2'b11, rpt_body_q, 1'b0};

    // Return queue slots to the crossbar
    reg in_credit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_credit_q <= 1'b0;
        end else begin
            in_credit_q <= issue_record;
        end
    end

    assign in_credit = in_credit_q;

    // Flag an empty bank
    reg idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= (queue_count == 3'd0) & (update_count == 3'd0) &
                      ~read_valid & ~merge_valid & ~result_valid &
                      ~req_valid_q & ~rpt_valid_q & ~in_credit_q &
                      (pool_credits == POOL_CREDITS) & (report_credits == REPORT_CREDITS[3:0]);
        end
    end

    assign idle = idle_q;

endmodule
