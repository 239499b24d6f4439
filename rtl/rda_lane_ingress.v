// Detection lane ingress

module rda_lane_ingress #(
    parameter BANK_COUNT = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_pin_n,
    input  wire         det_valid,
    input  wire [95:0]  det_data,
    output wire         det_ready,
    output wire         flush_seen,
    input  wire         other_flush_seen,
    input  wire         lanes_open,
    input  wire [639:0] live_origins,
    input  wire [2:0]   live_bin_shift,
    input  wire [15:0]  live_seed,
    output wire         cfg_valid,
    output wire [5:0]   cfg_addr,
    output wire [39:0]  cfg_data,
    output wire         flush_req,
    output reg          out_valid,
    output reg  [47:0]  out_record,
    output reg  [2:0]   out_bank,
    input  wire         out_credit,
    output reg          idle
);

    localparam [1:0] KIND_DETECTION = 2'b00;
    localparam [1:0] KIND_CONFIG    = 2'b01;
    localparam [1:0] KIND_FLUSH     = 2'b10;
    localparam [3:0] LANE_CREDITS   = 4'd8;

    reg ready_q;
    reg pin_valid;
    reg pin_ready;
    reg [95:0] pin_data;

    assign det_ready = ready_q;

    // Pin registers
    // Valid and data go straight into flops with no reset and no enable, and
    // the ready that the sender saw on the same edge is kept beside them.
    always @(posedge clk) begin
        pin_valid <= det_valid;
        pin_data  <= det_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_ready <= 1'b0;
        end else begin
            pin_ready <= ready_q;
        end
    end

    // Handshake, decided one cycle after the pin edge
    wire take = pin_valid & pin_ready;

    // Decode the record kind
    wire [1:0] pin_kind = pin_data[95:94];
    wire pin_detection = take & (pin_kind == KIND_DETECTION);

    assign cfg_valid = take & (pin_kind == KIND_CONFIG);
    assign cfg_addr  = pin_data[93:88];
    assign cfg_data  = pin_data[39:0];
    assign flush_req = take & (pin_kind == KIND_FLUSH);
    assign flush_seen = flush_req;

    // Lane buffer credits
    // Every accepted record takes a credit in the cycle after its pin edge,
    // and any kind but a detection returns it in the same cycle.
    reg [3:0] credits;
    wire      return_local = take & (pin_kind != KIND_DETECTION);
    wire [3:0] credits_returned = credits + {3'b0, out_credit} + {3'b0, return_local};
    wire [3:0] credits_next = credits_returned - {3'b0, take};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= LANE_CREDITS;
        end else begin
            credits <= credits_next;
        end
    end

    // Registered ready
    // A record may be taken on the coming edge while the ready is high and
    // is not counted until the cycle after it, so the ready stays high only
    // with one credit left beyond that record. A flush on either lane closes
    // both lanes on the edge after its pin edge, the same edge at which the
    // sweep lowers lanes_open. The raw reset pin closes the lane on the edge
    // that first samples it.
    wire credit_left = ready_q ? (credits_next > 4'd1) : (credits_next != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= rst_pin_n & lanes_open & ~flush_seen & ~other_flush_seen & credit_left;
        end
    end

    // Select the origin and subtract it
    wire [3:0]  pin_die = pin_data[93:90];
    wire [19:0] pin_x = pin_data[89:70];
    wire [19:0] pin_y = pin_data[69:50];
    wire [11:0] pin_peak = pin_data[33:22];
    wire [39:0] origin = live_origins[pin_die*40 +: 40];

    reg         stage1_valid;
    reg [3:0]   stage1_die;
    reg [19:0]  stage1_x;
    reg [19:0]  stage1_y;
    reg [7:0]   stage1_width;
    reg [7:0]   stage1_height;
    reg [7:0]   stage1_peak;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= pin_detection;
        end
    end

    always @(posedge clk) begin
        stage1_die    <= pin_die;
        stage1_x      <= pin_x - origin[19:0];
        stage1_y      <= pin_y - origin[39:20];
        stage1_width  <= pin_data[49:42];
        stage1_height <= pin_data[41:34];
        stage1_peak   <= (pin_peak[11:8] != 4'd0) ? 8'hff : pin_peak[7:0];
    end

    // Bin both axes
    // The extent needs only the low four bits of each bin, because a box of
    // at most 255 pixels spans at most 8 bins. Those bits of the end bin come
    // from bits 15:5 of the sum, so the sum is taken on 16 bits.
    wire [10:0] end_bins_x;
    wire [10:0] end_bins_y;
    wire [4:0]  end_fraction_x_unused;
    wire [4:0]  end_fraction_y_unused;

    assign {end_bins_x, end_fraction_x_unused} = stage1_x[15:0] + {8'b0, stage1_width};
    assign {end_bins_y, end_fraction_y_unused} = stage1_y[15:0] + {8'b0, stage1_height};

    wire [14:0] bin_x = stage1_x[19:5] >> live_bin_shift;
    wire [14:0] bin_y = stage1_y[19:5] >> live_bin_shift;
    wire [3:0]  last_x = end_bins_x[{1'b0, live_bin_shift} +: 4];
    wire [3:0]  last_y = end_bins_y[{1'b0, live_bin_shift} +: 4];
    wire [3:0]  span_x = last_x - bin_x[3:0];
    wire [3:0]  span_y = last_y - bin_y[3:0];

    reg         stage2_valid;
    reg [3:0]   stage2_die;
    reg [12:0]  stage2_cell_x;
    reg [12:0]  stage2_cell_y;
    reg [1:0]   stage2_low_x;
    reg [1:0]   stage2_low_y;
    reg [1:0]   stage2_ext_x;
    reg [1:0]   stage2_ext_y;
    reg [7:0]   stage2_peak;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // Clip the extents to four bins
    always @(posedge clk) begin
        stage2_die    <= stage1_die;
        stage2_cell_x <= bin_x[14:2];
        stage2_cell_y <= bin_y[14:2];
        stage2_low_x  <= bin_x[1:0];
        stage2_low_y  <= bin_y[1:0];
        stage2_ext_x  <= (span_x > 4'd3) ? 2'd3 : span_x[1:0];
        stage2_ext_y  <= (span_y > 4'd3) ? 2'd3 : span_y[1:0];
        stage2_peak   <= stage1_peak;
    end

    // Reduce the fold to a bank index
    function [2:0] bank_select;
        input [7:0] fold_value;
        integer candidate;
        begin
            bank_select = 3'd0;
            for (candidate = 1; candidate < BANK_COUNT; candidate = candidate + 1) begin
                if ({24'b0, fold_value} % BANK_COUNT == candidate) begin
                    bank_select = candidate[2:0];
                end
            end
        end
    endfunction

    // Hash into key, bucket and bank
    wire [25:0] cell_bits = {stage2_cell_y, stage2_cell_x};
    wire [16:0] key = {stage2_cell_y[12:4], stage2_cell_x[12:5]};
    wire [8:0]  index = {stage2_cell_y[3:0], stage2_cell_x[4:0]};
    wire [8:0]  mix = key[8:0] ^ {1'b0, key[16:9]} ^ live_seed[8:0];
    wire [8:0]  bucket = index ^ mix;
    wire [7:0]  fold = cell_bits[7:0] ^ cell_bits[15:8] ^ cell_bits[23:16] ^ {6'b0, cell_bits[25:24]} ^ live_seed[15:8];
    wire [2:0]  bank = bank_select(fold);
    wire [9:0]  box = {stage2_low_x, stage2_low_y, 1'b0, stage2_ext_x, 1'b0, stage2_ext_y};

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        out_record <= {stage2_die, key, bucket, box, stage2_peak};
        out_bank   <= bank;
    end

    // Idle once every credit is home, nothing is in the pin registers and
    // the ready is low, so that no record can be taken on the coming edge
    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= ~take & ~ready_q & (credits == LANE_CREDITS);
        end
    end

endmodule
