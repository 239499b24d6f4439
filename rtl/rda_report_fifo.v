// Dual-clock report FIFO

module rda_report_fifo (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        wr_valid,
    input  wire [63:0] wr_data,
    output wire        wr_ready,
    input  wire        rpt_clk,
    input  wire        rpt_rst_n,
    input  wire        scan_en,
    output wire        rpt_tvalid,
    output wire [63:0] rpt_tdata,
    output wire        rpt_tlast,
    input  wire        rpt_tready,
    output wire        mem_wr_en,
    output wire [7:0]  mem_wr_addr,
    output wire [63:0] mem_wr_data,
    output wire        mem_rd_en,
    output wire [7:0]  mem_rd_addr,
    input  wire [63:0] mem_rd_data
);

    function [8:0] to_gray;
        input [8:0] binary;
        begin
            to_gray = binary ^ {1'b0, binary[8:1]};
        end
    endfunction

    function [8:0] from_gray;
        input [8:0] gray;
        integer i;
        begin
            from_gray[8] = gray[8];
            for (i = 7; i >= 0; i = i - 1) begin
                from_gray[i] = from_gray[i+1] ^ gray[i];
            end
        end
    endfunction

    // Register the report reset at its pin
    reg rst_pin_q;

    always @(posedge rpt_clk) begin
        rst_pin_q <= rpt_rst_n;
    end

    wire reset_active = ~rst_pin_q & ~scan_en;

    // Reset handshake with the write side
    // The read side raises a request for every report reset and holds itself
    // in reset until the write side has acknowledged it and the acknowledgement
    // has fallen again, so even a one-cycle reset clears both sides together.
    reg  request;
    reg  pending;
    reg  acknowledge;
    wire request_seen;
    wire acknowledge_seen;

    rda_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_seen)
    );

    rda_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (rpt_clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Lower the request once acknowledged, and raise a new one only after the
    // last acknowledgement has fallen. The middle branch also resolves an
    // unknown start state towards a raised request.
    always @(posedge rpt_clk) begin
        if (request & acknowledge_seen & ~reset_active) begin
            request <= 1'b0;
        end else if (~request & acknowledge_seen) begin
            request <= 1'b0;
        end else if (reset_active | pending) begin
            request <= 1'b1;
        end
    end

    // Remember a reset that arrives while the last acknowledgement falls
    always @(posedge rpt_clk) begin
        if (request) begin
            pending <= 1'b0;
        end else if (reset_active) begin
            pending <= 1'b1;
        end
    end

    wire write_hold = request_seen & ~scan_en;
    wire read_hold = ~scan_en & (~rst_pin_q | pending | request | acknowledge_seen);

    // Acknowledge on the write side
    // The core reset only holds the acknowledgement low, which delays it and
    // so lengthens a report reset. It gives the handshake a known start after
    // power-up, since none of its other registers has a reset of its own.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    // Write side
    reg  [8:0] wr_ptr;
    reg  [8:0] wr_gray;
    reg        wr_ready_q;
    reg  [8:0] rd_gray;
    wire [8:0] rd_gray_seen;

    rda_sync #(
        .WIDTH (9)
    ) u_read_pointer_sync (
        .clk   (core_clk),
        .rst_n (~write_hold),
        .d     (rd_gray),
        .q     (rd_gray_seen)
    );

    wire       write = wr_valid & wr_ready_q;
    wire [8:0] wr_ptr_next = wr_ptr + {8'b0, write};
    wire [8:0] rd_ptr_seen = from_gray(rd_gray_seen);
    wire       full_next = (wr_ptr_next ^ 9'h100) == rd_ptr_seen;

    always @(posedge core_clk) begin
        if (write_hold) begin
            wr_ptr     <= 9'd0;
            wr_gray    <= 9'd0;
            wr_ready_q <= 1'b0;
        end else begin
            wr_ptr     <= wr_ptr_next;
            wr_gray    <= to_gray(wr_ptr_next);
            wr_ready_q <= ~full_next;
        end
    end

    assign wr_ready    = wr_ready_q;
    assign mem_wr_en   = write;
    assign mem_wr_addr = wr_ptr[7:0];
    assign mem_wr_data = wr_data;

    // Read side
    reg  [8:0]  rd_ptr;
    reg         read_pending;
    reg         rdata_valid;
    reg  [63:0] rdata;
    reg         skid_valid;
    reg  [63:0] skid_data;
    reg         out_valid;
    reg  [63:0] out_data;
    reg         out_last;
    wire [8:0]  wr_gray_seen;

    rda_sync #(
        .WIDTH (9)
    ) u_write_pointer_sync (
        .clk   (rpt_clk),
        .rst_n (~read_hold),
        .d     (wr_gray),
        .q     (wr_gray_seen)
    );

    wire [8:0] wr_ptr_seen = from_gray(wr_gray_seen);
    wire       available = rd_ptr != wr_ptr_seen;
    wire       pop = out_valid & rpt_tready;

    // Issue a read while a place is left for its word
    // Reads, the read-data register, the skid buffer and the output register
    // hold at most three words, so the read data always finds a free place.
    // A word leaving on this edge frees a place, so rpt_tready also reaches
    // the read enable, which keeps the stream at one word a cycle.
    wire [1:0] held = {1'b0, read_pending} + {1'b0, rdata_valid} + {1'b0, skid_valid} + {1'b0, out_valid};
    wire       issue = available & ((held != 2'd3) | pop);
    wire [8:0] rd_ptr_next = rd_ptr + {8'b0, issue};

    assign mem_rd_en   = issue;
    assign mem_rd_addr = rd_ptr[7:0];

    // Move words towards the output
    wire out_load = ~out_valid | pop;
    wire skid_load = rdata_valid & (skid_valid ? pop : (out_valid & ~pop));
    wire rdata_moves = rdata_valid & (~skid_valid | pop);
    wire [63:0] out_source = skid_valid ? skid_data : rdata;

    // Take the read data straight from the macros
    always @(posedge rpt_clk) begin
        rdata <= mem_rd_data;
    end

    always @(posedge rpt_clk) begin
        if (read_hold) begin
            rd_ptr       <= 9'd0;
            rd_gray      <= 9'd0;
            read_pending <= 1'b0;
            rdata_valid  <= 1'b0;
            skid_valid   <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            rd_ptr       <= rd_ptr_next;
            rd_gray      <= to_gray(rd_ptr_next);
            read_pending <= issue;
            rdata_valid  <= read_pending | (rdata_valid & ~rdata_moves);
            skid_valid   <= skid_valid ? (~pop | rdata_valid) : skid_load;
            out_valid    <= rpt_rst_n & (out_load ? (skid_valid | rdata_valid) : 1'b1);
        end
    end

    always @(posedge rpt_clk) begin
        if (skid_load) begin
            skid_data <= rdata;
        end
        if (out_load) begin
            out_data <= out_source;
            out_last <= (skid_valid | rdata_valid) & (out_source[63:62] == 2'b00);
        end
    end

    assign rpt_tvalid = out_valid;
    assign rpt_tdata  = out_data;
    assign rpt_tlast  = out_last;

endmodule
