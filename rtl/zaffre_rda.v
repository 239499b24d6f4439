// Zaffre-RDA top level

// Set the bank count by define, since a derivative's design file can pass defines but no parameters
`ifndef ZAFFRE_RDA_BANK_COUNT
`define ZAFFRE_RDA_BANK_COUNT 3
`endif

module zaffre_rda #(
    parameter BANK_COUNT = `ZAFFRE_RDA_BANK_COUNT
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        rpt_clk,
    input  wire        rpt_rst_n,

    input  wire        det0_valid,
    input  wire [95:0] det0_data,
    output wire        det0_ready,
    input  wire        det1_valid,
    input  wire [95:0] det1_data,
    output wire        det1_ready,

    output wire        rpt_tvalid,
    output wire [63:0] rpt_tdata,
    output wire        rpt_tlast,
    input  wire        rpt_tready,

    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    localparam SOURCES = BANK_COUNT + 1;

    // Report credits of a bank cover its six-cycle loop from issue to the credit's
    // return, so that a bank whose every record reports keeps one record a cycle
    localparam BANK_REPORT_CREDITS = 6;
    localparam POOL_REPORT_CREDITS = 4;

    // Chains are stitched after placement
    assign scan_out = 9'b0;

    // Register the core reset at its pin
    reg core_rst_pin_q;
    always @(posedge core_clk) begin
        core_rst_pin_q <= core_rst_n;
    end

    wire core_rst_q_n = core_rst_pin_q | scan_en;

    // Configuration and control
    wire         cfg0_valid;
    wire [5:0]   cfg0_addr;
    wire [39:0]  cfg0_data;
    wire         cfg1_valid;
    wire [5:0]   cfg1_addr;
    wire [39:0]  cfg1_data;
    wire         copy_live;
    wire [639:0] live_origins;
    wire [2:0]   live_bin_shift;
    wire [1:0]   live_tolerance;
    wire [4:0]   live_die_threshold;
    wire [7:0]   live_peak_threshold;
    wire [15:0]  live_seed;

    wire         lanes_open;
    wire         flush0_seen;
    wire         flush1_seen;
    wire         flush0_req;
    wire         flush1_req;
    wire         clear_active;
    wire [8:0]   clear_addr;
    wire         summary_valid;
    wire [15:0]  summary_dropped;
    wire         summary_taken;
    wire         pool_drop;

    // Idle flags for the flush drain
    wire         ingress0_idle;
    wire         ingress1_idle;
    wire         crossbar_idle;
    wire [BANK_COUNT-1:0] bank_idle;
    wire         pool_idle;
    wire         report_mux_idle;

    // Lanes into the crossbar
    wire         lane0_valid;
    wire [47:0]  lane0_record;
    wire [2:0]   lane0_bank;
    wire         lane0_credit;
    wire         lane1_valid;
    wire [47:0]  lane1_record;
    wire [2:0]   lane1_bank;
    wire         lane1_credit;

    // Crossbar into the banks
    wire [BANK_COUNT-1:0]    xbar_valid;
    wire [BANK_COUNT*48-1:0] xbar_record;
    wire [BANK_COUNT-1:0]    xbar_credit;

    // Banks to the pool
    wire [BANK_COUNT-1:0]    req_valid;
    wire [BANK_COUNT-1:0]    req_ack;
    wire [BANK_COUNT*10-1:0] req_link;
    wire [BANK_COUNT*48-1:0] req_record;
    wire [BANK_COUNT-1:0]    req_credit;

    // Pool link updates to the banks
    wire [BANK_COUNT-1:0]    update_valid;
    wire [BANK_COUNT*9-1:0]  update_bucket;
    wire [BANK_COUNT*9-1:0]  update_index;

    // Reports into the multiplexer, banks first and the pool last
    wire [SOURCES-1:0]       src_valid;
    wire [SOURCES*2-1:0]     src_reason;
    wire [SOURCES*9-1:0]     src_bucket;
    wire [SOURCES*64-1:0]    src_entry;
    wire [SOURCES-1:0]       src_credit;

    // Report FIFO write port
    wire         fifo_wr_valid;
    wire [63:0]  fifo_wr_data;
    wire         fifo_wr_ready;

    // Ingress lanes
    rda_lane_ingress #(
        .BANK_COUNT (BANK_COUNT)
    ) u_ingress0 (
        .clk              (core_clk),
        .rst_n            (core_rst_q_n),
        .rst_pin_n        (core_rst_n),
        .det_valid        (det0_valid),
        .det_data         (det0_data),
        .det_ready        (det0_ready),
        .flush_seen       (flush0_seen),
        .other_flush_seen (flush1_seen),
        .lanes_open       (lanes_open),
        .live_origins     (live_origins),
        .live_bin_shift   (live_bin_shift),
        .live_seed        (live_seed),
        .cfg_valid        (cfg0_valid),
        .cfg_addr         (cfg0_addr),
        .cfg_data         (cfg0_data),
        .flush_req        (flush0_req),
        .out_valid        (lane0_valid),
        .out_record       (lane0_record),
        .out_bank         (lane0_bank),
        .out_credit       (lane0_credit),
        .idle             (ingress0_idle)
    );

    rda_lane_ingress #(
        .BANK_COUNT (BANK_COUNT)
    ) u_ingress1 (
        .clk              (core_clk),
        .rst_n            (core_rst_q_n),
        .rst_pin_n        (core_rst_n),
        .det_valid        (det1_valid),
        .det_data         (det1_data),
        .det_ready        (det1_ready),
        .flush_seen       (flush1_seen),
        .other_flush_seen (flush0_seen),
        .lanes_open       (lanes_open),
        .live_origins     (live_origins),
        .live_bin_shift   (live_bin_shift),
        .live_seed        (live_seed),
        .cfg_valid        (cfg1_valid),
        .cfg_addr         (cfg1_addr),
        .cfg_data         (cfg1_data),
        .flush_req        (flush1_req),
        .out_valid        (lane1_valid),
        .out_record       (lane1_record),
        .out_bank         (lane1_bank),
        .out_credit       (lane1_credit),
        .idle             (ingress1_idle)
    );

    // Shadow and live configuration
    rda_config u_config (
        .clk                 (core_clk),
        .rst_n               (core_rst_q_n),
        .scan_en             (scan_en),
        .cfg0_valid          (cfg0_valid),
        .cfg0_addr           (cfg0_addr),
        .cfg0_data           (cfg0_data),
        .cfg1_valid          (cfg1_valid),
        .cfg1_addr           (cfg1_addr),
        .cfg1_data           (cfg1_data),
        .copy_live           (copy_live),
        .live_origins        (live_origins),
        .live_bin_shift      (live_bin_shift),
        .live_tolerance      (live_tolerance),
        .live_die_threshold  (live_die_threshold),
        .live_peak_threshold (live_peak_threshold),
        .live_seed           (live_seed)
    );

    // Lanes to bank queues
    rda_crossbar #(
        .BANK_COUNT (BANK_COUNT)
    ) u_crossbar (
        .clk            (core_clk),
        .rst_n          (core_rst_q_n),
        .lane0_valid    (lane0_valid),
        .lane0_record   (lane0_record),
        .lane0_bank     (lane0_bank),
        .lane0_credit   (lane0_credit),
        .lane1_valid    (lane1_valid),
        .lane1_record   (lane1_record),
        .lane1_bank     (lane1_bank),
        .lane1_credit   (lane1_credit),
        .bank_valid     (xbar_valid),
        .bank_record    (xbar_record),
        .bank_credit    (xbar_credit),
        .idle           (crossbar_idle)
    );

    // Banks with their bucket memories
    genvar b;
    generate
        for (b = 0; b < BANK_COUNT; b = b + 1) begin : gen_bank
            wire        mem_rd_en;
            wire [8:0]  mem_rd_addr;
            wire [63:0] mem_rd_data;
            wire        mem_wr_en;
            wire [8:0]  mem_wr_addr;
            wire [63:0] mem_wr_data;

            rda_bank #(
                .REPORT_CREDITS      (BANK_REPORT_CREDITS)
            ) u_bank (
                .clk                 (core_clk),
                .rst_n               (core_rst_q_n),
                .live_tolerance      (live_tolerance),
                .live_die_threshold  (live_die_threshold),
                .live_peak_threshold (live_peak_threshold),
                .in_valid            (xbar_valid[b]),
                .in_record           (xbar_record[b*48 +: 48]),
                .in_credit           (xbar_credit[b]),
                .req_valid           (req_valid[b]),
                .req_ack             (req_ack[b]),
                .req_link            (req_link[b*10 +: 10]),
                .req_record          (req_record[b*48 +: 48]),
                .req_credit          (req_credit[b]),
                .update_valid        (update_valid[b]),
                .update_bucket       (update_bucket[b*9 +: 9]),
                .update_index        (update_index[b*9 +: 9]),
                .rpt_valid           (src_valid[b]),
                .rpt_reason          (src_reason[b*2 +: 2]),
                .rpt_bucket          (src_bucket[b*9 +: 9]),
                .rpt_entry           (src_entry[b*64 +: 64]),
                .rpt_credit          (src_credit[b]),
                .clear_active        (clear_active),
                .clear_addr          (clear_addr),
                .idle                (bank_idle[b]),
                .mem_rd_en           (mem_rd_en),
                .mem_rd_addr         (mem_rd_addr),
                .mem_rd_data         (mem_rd_data),
                .mem_wr_en           (mem_wr_en),
                .mem_wr_addr         (mem_wr_addr),
                .mem_wr_data         (mem_wr_data)
            );

            rda_sram_2p512x32 u_mem_hi (
                .clk     (core_clk),
                .rd_en   (mem_rd_en),
                .rd_addr (mem_rd_addr),
                .rd_data (mem_rd_data[63:32]),
                .wr_en   (mem_wr_en),
                .wr_addr (mem_wr_addr),
                .wr_data (mem_wr_data[63:32])
            );

            rda_sram_2p512x32 u_mem_lo (
                .clk     (core_clk),
                .rd_en   (mem_rd_en),
                .rd_addr (mem_rd_addr),
                .rd_data (mem_rd_data[31:0]),
                .wr_en   (mem_wr_en),
                .wr_addr (mem_wr_addr),
                .wr_data (mem_wr_data[31:0])
            );
        end
    endgenerate

    // Overflow pool and its memories
    wire        pool_rd_en;
    wire [8:0]  pool_rd_addr;
    wire [63:0] pool_rd_data;
    wire        pool_wr_en;
    wire [8:0]  pool_wr_addr;
    wire [63:0] pool_wr_data;
    wire        free_pop;
    wire        free_valid;
    wire [8:0]  free_index;

    rda_pool #(
        .BANK_COUNT (BANK_COUNT)
    ) u_pool (
        .clk                 (core_clk),
        .rst_n               (core_rst_q_n),
        .live_tolerance      (live_tolerance),
        .live_die_threshold  (live_die_threshold),
        .live_peak_threshold (live_peak_threshold),
        .req_valid           (req_valid),
        .req_ack             (req_ack),
        .req_link            (req_link),
        .req_record          (req_record),
        .req_credit          (req_credit),
        .update_valid        (update_valid),
        .update_bucket       (update_bucket),
        .update_index        (update_index),
        .rpt_valid           (src_valid[BANK_COUNT]),
        .rpt_reason          (src_reason[BANK_COUNT*2 +: 2]),
        .rpt_bucket          (src_bucket[BANK_COUNT*9 +: 9]),
        .rpt_entry           (src_entry[BANK_COUNT*64 +: 64]),
        .rpt_credit          (src_credit[BANK_COUNT]),
        .free_pop            (free_pop),
        .free_valid          (free_valid),
        .free_index          (free_index),
        .drop                (pool_drop),
        .clear_active        (clear_active),
        .idle                (pool_idle),
        .mem_rd_en           (pool_rd_en),
        .mem_rd_addr         (pool_rd_addr),
        .mem_rd_data         (pool_rd_data),
        .mem_wr_en           (pool_wr_en),
        .mem_wr_addr         (pool_wr_addr),
        .mem_wr_data         (pool_wr_data)
    );

    rda_sram_2p512x32 u_pool_mem_hi (
        .clk     (core_clk),
        .rd_en   (pool_rd_en),
        .rd_addr (pool_rd_addr),
        .rd_data (pool_rd_data[63:32]),
        .wr_en   (pool_wr_en),
        .wr_addr (pool_wr_addr),
        .wr_data (pool_wr_data[63:32])
    );

    rda_sram_2p512x32 u_pool_mem_lo (
        .clk     (core_clk),
        .rd_en   (pool_rd_en),
        .rd_addr (pool_rd_addr),
        .rd_data (pool_rd_data[31:0]),
        .wr_en   (pool_wr_en),
        .wr_addr (pool_wr_addr),
        .wr_data (pool_wr_data[31:0])
    );

    // Free list of pool entries
    wire        free_mem_en;
    wire        free_mem_we;
    wire [8:0]  free_mem_addr;
    wire [15:0] free_mem_wdata;
    wire [15:0] free_mem_rdata;

    rda_free_list u_free_list (
        .clk          (core_clk),
        .rst_n        (core_rst_q_n),
        .pop          (free_pop),
        .top_valid    (free_valid),
        .top_index    (free_index),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .mem_en       (free_mem_en),
        .mem_we       (free_mem_we),
        .mem_addr     (free_mem_addr),
        .mem_wdata    (free_mem_wdata),
        .mem_rdata    (free_mem_rdata)
    );

    rda_sram_1p512x16 u_free_mem (
        .clk   (core_clk),
        .en    (free_mem_en),
        .we    (free_mem_we),
        .addr  (free_mem_addr),
        .wdata (free_mem_wdata),
        .rdata (free_mem_rdata)
    );

    // Table clear, flush and summary
    rda_sweep #(
        .BANK_COUNT (BANK_COUNT)
    ) u_sweep (
        .clk             (core_clk),
        .rst_n           (core_rst_q_n),
        .flush_req       (flush0_req | flush1_req),
        .ingress_idle    (ingress0_idle & ingress1_idle),
        .crossbar_idle   (crossbar_idle),
        .bank_idle       (bank_idle),
        .pool_idle       (pool_idle),
        .report_mux_idle (report_mux_idle),
        .drop            (pool_drop),
        .lanes_open      (lanes_open),
        .clear_active    (clear_active),
        .clear_addr      (clear_addr),
        .copy_live       (copy_live),
        .summary_valid   (summary_valid),
        .summary_dropped (summary_dropped),
        .summary_taken   (summary_taken)
    );

    // Reports into the FIFO
    rda_report_mux #(
        .SOURCES      (SOURCES),
        .BANK_CREDITS (BANK_REPORT_CREDITS),
        .POOL_CREDITS (POOL_REPORT_CREDITS)
    ) u_report_mux (
        .clk             (core_clk),
        .rst_n           (core_rst_q_n),
        .live_seed       (live_seed),
        .src_valid       (src_valid),
        .src_reason      (src_reason),
        .src_bucket      (src_bucket),
        .src_entry       (src_entry),
        .src_credit      (src_credit),
        .summary_valid   (summary_valid),
        .summary_dropped (summary_dropped),
        .summary_taken   (summary_taken),
        .fifo_wr_valid   (fifo_wr_valid),
        .fifo_wr_data    (fifo_wr_data),
        .fifo_wr_ready   (fifo_wr_ready),
        .idle            (report_mux_idle)
    );

    // Dual-clock report FIFO
    wire        fifo_wr_en;
    wire [7:0]  fifo_wr_addr;
    wire [63:0] fifo_mem_wdata;
    wire        fifo_rd_en;
    wire [7:0]  fifo_rd_addr;
    wire [63:0] fifo_mem_rdata;

    rda_report_fifo u_report_fifo (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_q_n),
        .wr_valid      (fifo_wr_valid),
        .wr_data       (fifo_wr_data),
        .wr_ready      (fifo_wr_ready),
        .rpt_clk       (rpt_clk),
        .rpt_rst_n     (rpt_rst_n),
        .scan_en       (scan_en),
        .rpt_tvalid    (rpt_tvalid),
        .rpt_tdata     (rpt_tdata),
        .rpt_tlast     (rpt_tlast),
        .rpt_tready    (rpt_tready),
        .mem_wr_en     (fifo_wr_en),
        .mem_wr_addr   (fifo_wr_addr),
        .mem_wr_data   (fifo_mem_wdata),
        .mem_rd_en     (fifo_rd_en),
        .mem_rd_addr   (fifo_rd_addr),
        .mem_rd_data   (fifo_mem_rdata)
    );

    rda_sram_2p256x32 u_fifo_mem_hi (
        .wr_clk  (core_clk),
        .wr_en   (fifo_wr_en),
        .wr_addr (fifo_wr_addr),
        .wr_data (fifo_mem_wdata[63:32]),
        .rd_clk  (rpt_clk),
        .rd_en   (fifo_rd_en),
        .rd_addr (fifo_rd_addr),
        .rd_data (fifo_mem_rdata[63:32])
    );

    rda_sram_2p256x32 u_fifo_mem_lo (
        .wr_clk  (core_clk),
        .wr_en   (fifo_wr_en),
        .wr_addr (fifo_wr_addr),
        .wr_data (fifo_mem_wdata[31:0]),
        .rd_clk  (rpt_clk),
        .rd_en   (fifo_rd_en),
        .rd_addr (fifo_rd_addr),
        .rd_data (fifo_mem_rdata[31:0])
    );

endmodule
