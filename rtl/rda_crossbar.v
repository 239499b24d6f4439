// Lane to bank crossbar

module rda_crossbar #(
    parameter BANK_COUNT = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     lane0_valid,
    input  wire [47:0]              lane0_record,
    input  wire [2:0]               lane0_bank,
    output reg                      lane0_credit,
    input  wire                     lane1_valid,
    input  wire [47:0]              lane1_record,
    input  wire [2:0]               lane1_bank,
    output reg                      lane1_credit,
    output reg  [BANK_COUNT-1:0]    bank_valid,
    output reg  [BANK_COUNT*48-1:0] bank_record,
    input  wire [BANK_COUNT-1:0]    bank_credit,
    output reg                      idle
);

    localparam [2:0] BANK_CREDITS = 3'd4;


    // Lane buffers
    reg [47:0] lane0_store [0:7];
    reg [2:0]  lane0_store_bank [0:7];
    reg [7:0]  lane0_used;
    reg [2:0]  lane0_head;
    reg [2:0]  lane0_tail;
    reg [47:0] lane1_store [0:7];
    reg [2:0]  lane1_store_bank [0:7];
    reg [7:0]  lane1_used;
    reg [2:0]  lane1_head;
    reg [2:0]  lane1_tail;

    // Acceptance order between the lanes
    // Bit j of lane0_behind[i] is set when lane 1 entry j was accepted before
    // lane 0 entry i. The relation is fixed when an entry is written, so it
    // needs no counter that could wrap while a head waits for a busy bank.
    reg [7:0] lane0_behind [0:7];

    // Heads, with an empty buffer passing the incoming record straight on
    wire lane0_empty = ~|lane0_used;
    wire lane1_empty = ~|lane1_used;
    wire head0_valid = ~lane0_empty | lane0_valid;
    wire head1_valid = ~lane1_empty | lane1_valid;
    wire [47:0] head0_record = lane0_empty ? lane0_record : lane0_store[lane0_head];
    wire [47:0] head1_record = lane1_empty ? lane1_record : lane1_store[lane1_head];
    wire [2:0]  head0_bank = lane0_empty ? lane0_bank : lane0_store_bank[lane0_head];
    wire [2:0]  head1_bank = lane1_empty ? lane1_bank : lane1_store_bank[lane1_head];

    // Find older records for the same bank in the other lane
    reg [7:0] lane1_same_bank;
    reg [7:0] lane0_same_bank;
    reg [7:0] lane0_older_than_head1;

    always @(*) begin : find_older
        integer e;
        for (e = 0; e < 8; e = e + 1) begin
            lane1_same_bank[e] = lane1_used[e] & (lane1_store_bank[e] == head0_bank);
            lane0_same_bank[e] = lane0_used[e] & (lane0_store_bank[e] == head1_bank);
            lane0_older_than_head1[e] = lane1_empty | ~lane0_behind[e][lane1_head];
        end
    end

    wire [7:0] lane1_older_than_head0 = lane0_empty ? 8'hff : lane0_behind[lane0_head];
    wire lane0_incoming_first = lane1_empty & lane0_valid & (lane0_bank == lane1_bank);
    wire blocked0 = |(lane1_same_bank & lane1_older_than_head0);
    wire blocked1 = |(lane0_same_bank & lane0_older_than_head1) | lane0_incoming_first;

    // Bank credits
    reg [2:0] credit_count [0:BANK_COUNT-1];
    reg [7:0] credit_ready;
    reg       credits_home;

    always @(*) begin : sum_credits
        integer k;
        credit_ready = 8'b0;
        credits_home = 1'b1;
        for (k = 0; k < BANK_COUNT; k = k + 1) begin
            credit_ready[k] = credit_count[k] != 3'd0;
            credits_home = credits_home & (credit_count[k] == BANK_CREDITS);
        end
    end

    // Send each head that is neither blocked nor short of a credit
    wire go0 = head0_valid & ~blocked0 & credit_ready[head0_bank];
    wire go1 = head1_valid & ~blocked1 & credit_ready[head1_bank];

    reg [BANK_COUNT-1:0] from_lane0;
    reg [BANK_COUNT-1:0] from_lane1;

    always @(*) begin : route_heads
        integer k;
        for (k = 0; k < BANK_COUNT; k = k + 1) begin
            from_lane0[k] = go0 & (head0_bank == k[2:0]);
            from_lane1[k] = go1 & (head1_bank == k[2:0]);
        end
    end

    wire pop0 = go0 & ~lane0_empty;
    wire pop1 = go1 & ~lane1_empty;
    wire push0 = lane0_valid & ~(lane0_empty & go0);
    wire push1 = lane1_valid & ~(lane1_empty & go1);

    // Update the lane buffers
    always @(posedge clk) begin : update_lanes
        integer e;
        if (!rst_n) begin
            lane0_used <= 8'b0;
            lane0_head <= 3'd0;
            lane0_tail <= 3'd0;
            lane1_used <= 8'b0;
            lane1_head <= 3'd0;
            lane1_tail <= 3'd0;
        end else begin
            for (e = 0; e < 8; e = e + 1) begin
                if (push0 && lane0_tail == e[2:0]) begin
                    lane0_used[e] <= 1'b1;
                end else if (pop0 && lane0_head == e[2:0]) begin
                    lane0_used[e] <= 1'b0;
                end
                if (push1 && lane1_tail == e[2:0]) begin
                    lane1_used[e] <= 1'b1;
                end else if (pop1 && lane1_head == e[2:0]) begin
                    lane1_used[e] <= 1'b0;
                end
            end
            lane0_head <= lane0_head + {2'b0, pop0};
            lane0_tail <= lane0_tail + {2'b0, push0};
            lane1_head <= lane1_head + {2'b0, pop1};
            lane1_tail <= lane1_tail + {2'b0, push1};
        end
    end

    // Write new entries at the tails
    always @(posedge clk) begin
        if (push0) begin
            lane0_store[lane0_tail]      <= lane0_record;
            lane0_store_bank[lane0_tail] <= lane0_bank;
        end
        if (push1) begin
            lane1_store[lane1_tail]      <= lane1_record;
            lane1_store_bank[lane1_tail] <= lane1_bank;
        end
    end

    // Record the order of each new entry against the other lane
    // A lane 0 entry is behind every lane 1 entry already held, and a lane 1
    // entry is behind every lane 0 entry, including one written on its edge.
    always @(posedge clk) begin : update_order
        integer e;
        for (e = 0; e < 8; e = e + 1) begin
            if (push0 && lane0_tail == e[2:0]) begin
                lane0_behind[e] <= lane1_used;
            end else if (push1) begin
                lane0_behind[e][lane1_tail] <= 1'b0;
            end
        end
    end

    // Count bank credits
    always @(posedge clk) begin : update_credits
        integer k;
        if (!rst_n) begin
            for (k = 0; k < BANK_COUNT; k = k + 1) begin
                credit_count[k] <= BANK_CREDITS;
            end
            bank_valid <= {BANK_COUNT{1'b0}};
        end else begin
            for (k = 0; k < BANK_COUNT; k = k + 1) begin
                credit_count[k] <= credit_count[k] - {2'b0, from_lane0[k] | from_lane1[k]} + {2'b0, bank_credit[k]};
            end
            bank_valid <= from_lane0 | from_lane1;
        end
    end

    // Load the transport registers
    always @(posedge clk) begin : load_transport
        integer k;
        for (k = 0; k < BANK_COUNT; k = k + 1) begin
            if (from_lane0[k]) begin
                bank_record[k*48 +: 48] <= head0_record;
            end else if (from_lane1[k]) begin
                bank_record[k*48 +: 48] <= head1_record;
            end
        end
    end

    // Lane credits and idle flag
    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_credit <= 1'b0;
            lane1_credit <= 1'b0;
            idle         <= 1'b0;
        end else begin
            lane0_credit <= go0;
            lane1_credit <= go1;
            idle         <= ~lane0_valid & ~lane1_valid & lane0_empty & lane1_empty & credits_home;
        end
    end

endmodule
