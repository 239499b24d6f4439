// Pool free list

module rda_free_list (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pop,
    output wire        top_valid,
    output wire [8:0]  top_index,
    input  wire        clear_active,
    input  wire [8:0]  clear_addr,
    output wire        mem_en,
    output wire        mem_we,
    output wire [8:0]  mem_addr,
    output wire [15:0] mem_wdata,
    input  wire [15:0] mem_rdata
);

    // Entries still in the macro, from address 0 up
    reg [9:0] stack_count;

    // Reads in flight and the read data register
    reg       fetch_sampled;
    reg       fetch_ready;
    reg [8:0] fetch_data;

    // Prefetched entries, the oldest fetch on top
    reg [8:0] prefetch [0:3];
    reg [1:0] write_ptr;
    reg [1:0] read_ptr;
    reg [2:0] prefetch_count;

    // Fetch while the prefetch buffer and the reads in flight hold fewer than four
    wire [2:0] reserved = prefetch_count + {2'b00, fetch_sampled} + {2'b00, fetch_ready};
    wire       fetch    = ~clear_active & (stack_count != 10'd0) & (reserved < 3'd4);
    wire [9:0] fetch_addr = stack_count - 10'd1;

    assign mem_en    = clear_active | fetch;
    assign mem_we    = clear_active;
    assign mem_addr  = clear_active ? clear_addr : fetch_addr[8:0];
    assign mem_wdata = {7'd0, clear_addr};

    always @(posedge clk) begin
        fetch_data <= mem_rdata[8:0];
    end

    always @(posedge clk) begin
        if (fetch_ready) begin
            prefetch[write_ptr] <= fetch_data;
        end
    end

    wire take = pop & top_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stack_count    <= 10'd0;
            fetch_sampled  <= 1'b0;
            fetch_ready    <= 1'b0;
            write_ptr      <= 2'd0;
            read_ptr       <= 2'd0;
            prefetch_count <= 3'd0;
        end else if (clear_active) begin
            stack_count    <= 10'd512;
            fetch_sampled  <= 1'b0;
            fetch_ready    <= 1'b0;
            write_ptr      <= 2'd0;
            read_ptr       <= 2'd0;
            prefetch_count <= 3'd0;
        end else begin
            if (fetch) begin
                stack_count <= fetch_addr;
            end
            fetch_sampled <= fetch;
            fetch_ready   <= fetch_sampled;
            if (fetch_ready) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (take) begin
                read_ptr <= read_ptr + 2'd1;
            end
            prefetch_count <= prefetch_count + {2'b00, fetch_ready} - {2'b00, take};
        end
    end

    assign top_valid = (prefetch_count != 3'd0);
    assign top_index = prefetch[read_ptr];

endmodule
