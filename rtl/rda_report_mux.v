// Report multiplexer

module rda_report_mux #(
    parameter SOURCES      = 5,
    parameter BANK_CREDITS = 6,
    parameter POOL_CREDITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [15:0]           live_seed,
    input  wire [SOURCES-1:0]    src_valid,
    input  wire [SOURCES*2-1:0]  src_reason,
    input  wire [SOURCES*9-1:0]  src_bucket,
    input  wire [SOURCES*64-1:0] src_entry,
    output reg  [SOURCES-1:0]    src_credit,
    input  wire                  summary_valid,
    input  wire [15:0]           summary_dropped,
    output reg                   summary_taken,
    output reg                   fifo_wr_valid,
    output reg  [63:0]           fifo_wr_data,
    input  wire                  fifo_wr_ready,
    output reg                   idle
);

    // Queued report: reason, bucket, dies, peak, key and box
    localparam WIDTH = 62;


    // Keep the fields that the report word needs
    reg [WIDTH-1:0] incoming [0:SOURCES-1];

    always @(*) begin : pick_fields
        integer s;
        for (s = 0; s < SOURCES; s = s + 1) begin
            incoming[s] = {src_reason[s*2 +: 2], src_bucket[s*9 +: 9], src_entry[s*64+51 -: 16],
                           src_entry[s*64+35 -: 8], src_entry[s*64+27 -: 17], src_entry[s*64+10 -: 10]};
        end
    end

    // Report queues, one entry for each report credit of the source, the pool last
    wire [WIDTH-1:0]  head_word [0:SOURCES-1];
    reg  [SOURCES-1:0] pop;
    wire [SOURCES-1:0] waiting;

    genvar source;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : gen_queue
            localparam DEPTH = (source == SOURCES - 1) ? POOL_CREDITS : BANK_CREDITS;
            localparam INDEX_BITS = (DEPTH > 4) ? 3 : 2;

            reg [WIDTH-1:0]      entry [0:DEPTH-1];
            reg [INDEX_BITS-1:0] head;
            reg [INDEX_BITS-1:0] tail;
            reg [3:0]            count;
            reg                  filled;

            // Register the queue's fill flag, since the arbiter and the word select start from it
            wire [3:0] count_next = count + {3'b0, src_valid[source]} - {3'b0, pop[source]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    head   <= {INDEX_BITS{1'b0}};
                    tail   <= {INDEX_BITS{1'b0}};
                    count  <= 4'd0;
                    filled <= 1'b0;
                end else begin
                    if (pop[source]) begin
                        head <= (head == DEPTH - 1) ? {INDEX_BITS{1'b0}} : head + 1'b1;
                    end
                    if (src_valid[source]) begin
                        tail <= (tail == DEPTH - 1) ? {INDEX_BITS{1'b0}} : tail + 1'b1;
                    end
                    count  <= count_next;
                    filled <= count_next != 4'd0;
                end
            end

            always @(posedge clk) begin
                if (src_valid[source]) begin
                    entry[tail] <= incoming[source];
                end
            end

            // Read entry 0 for a pointer past the last entry, which never occurs, so that the read is defined
            wire [INDEX_BITS-1:0] head_entry = (head < DEPTH) ? head : {INDEX_BITS{1'b0}};

            assign head_word[source] = entry[head_entry];
            assign waiting[source]   = filled;
        end
    endgenerate

    // Pick the next waiting source after the last one served
    reg [2:0]         last_served;
    reg [2:0]         grant_index;
    reg               grant_found;
    reg [2:0]         candidate;

    always @(*) begin : round_robin
        integer offset;
        grant_index = 3'd0;
        grant_found = 1'b0;
        candidate   = last_served;
        for (offset = 0; offset < SOURCES; offset = offset + 1) begin
            if (candidate == SOURCES - 1) begin
                candidate = 3'd0;
            end else begin
                candidate = candidate + 3'd1;
            end
            if (!grant_found && waiting[candidate]) begin
                grant_index = candidate;
                grant_found = 1'b1;
            end
        end
    end

    // Load the output register when it is empty or being written
    wire load = ~fifo_wr_valid | fifo_wr_ready;
    wire take_report = load & grant_found;

    // Send the summary once, after every queued report. Signal it taken only on the
    // edge at which the FIFO takes it from the output register, since a core reset
    // loses a word still waiting there.
    reg  summary_done;
    reg  summary_held;
    wire take_summary = load & ~grant_found & ~|src_valid & summary_valid & ~summary_done;

    always @(*) begin : find_pop
        integer s;
        for (s = 0; s < SOURCES; s = s + 1) begin
            pop[s] = take_report & (grant_index == s[2:0]);
        end
    end

    // Form the report word, inverting the hash with the live seed
    wire [WIDTH-1:0] chosen = head_word[grant_index];
    wire [1:0]  chosen_reason = chosen[61:60];
    wire [8:0]  chosen_bucket = chosen[59:51];
    wire [15:0] chosen_dies = chosen[50:35];
    wire [7:0]  chosen_peak = chosen[34:27];
    wire [16:0] chosen_key = chosen[26:10];
    wire [9:0]  chosen_box = chosen[9:0];
    wire [8:0]  mix = chosen_key[8:0] ^ {1'b0, chosen_key[16:9]} ^ live_seed[8:0];
    wire [8:0]  index = chosen_bucket ^ mix;
    wire [12:0] cell_y = {chosen_key[16:8], index[8:5]};
    wire [12:0] cell_x = {chosen_key[7:0], index[4:0]};
    wire [63:0] report_word = {chosen_reason, cell_y, cell_x, chosen_dies, chosen_peak, chosen_box, 2'b00};
    wire [63:0] summary_word = {48'b0, summary_dropped};

    // The bank half of the seed plays no part in the inverse
    wire [6:0]  seed_bank_half_unused = live_seed[15:9];

    // Round-robin pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            last_served <= SOURCES - 1;
        end else if (take_report) begin
            last_served <= grant_index;
        end
    end

    // Output register into the FIFO
    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_wr_valid <= 1'b0;
        end else if (load) begin
            fifo_wr_valid <= take_report | take_summary;
        end
    end

    always @(posedge clk) begin
        if (take_report) begin
            fifo_wr_data <= report_word;
        end else if (take_summary) begin
            fifo_wr_data <= summary_word;
        end
    end

    // Credits, summary handshake and idle flag
    always @(posedge clk) begin
        if (!rst_n) begin
            src_credit    <= {SOURCES{1'b0}};
            summary_taken <= 1'b0;
            summary_held  <= 1'b0;
            summary_done  <= 1'b0;
            idle          <= 1'b0;
        end else begin
            src_credit    <= pop;
            summary_held  <= take_summary | (summary_held & ~fifo_wr_ready);
            summary_taken <= summary_held & fifo_wr_ready;
            summary_done  <= summary_valid & (summary_done | take_summary);
            idle          <= ~|waiting & ~|src_valid & ~fifo_wr_valid;
        end
    end

endmodule
