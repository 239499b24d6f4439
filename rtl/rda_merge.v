// Entry merge

module rda_merge (
    input  wire [63:0] entry,
    input  wire [47:0] record,
    input  wire [1:0]  tolerance,
    output wire        entry_empty,
    output wire        key_equal,
    output wire        match,
    output wire [63:0] result
);

    // Split the entry
    wire [9:0]  entry_link  = entry[61:52];
    wire [15:0] entry_dies  = entry[51:36];
    wire [7:0]  entry_peak  = entry[35:28];
    wire [16:0] entry_key   = entry[27:11];
    wire [1:0]  entry_low_x = entry[10:9];
    wire [1:0]  entry_low_y = entry[8:7];
    wire [2:0]  entry_ext_x = entry[6:4];
    wire [2:0]  entry_ext_y = entry[3:1];

    // Split the record
    wire [3:0]  record_die   = record[47:44];
    wire [16:0] record_key   = record[43:27];
    wire [1:0]  record_low_x = record[17:16];
    wire [1:0]  record_low_y = record[15:14];
    wire [2:0]  record_ext_x = record[13:11];
    wire [2:0]  record_ext_y = record[10:8];
    wire [7:0]  record_peak  = record[7:0];

    wire [15:0] record_die_bit = 16'd1 << record_die;

    // Find the far edges of both boxes
    wire [3:0] entry_end_x  = {2'b00, entry_low_x} + {1'b0, entry_ext_x};
    wire [3:0] entry_end_y  = {2'b00, entry_low_y} + {1'b0, entry_ext_y};
    wire [3:0] record_end_x = {2'b00, record_low_x} + {1'b0, record_ext_x};
    wire [3:0] record_end_y = {2'b00, record_low_y} + {1'b0, record_ext_y};

    // Test the overlap within the tolerance
    wire [3:0] entry_reach_x  = entry_end_x + {2'b00, tolerance};
    wire [3:0] entry_reach_y  = entry_end_y + {2'b00, tolerance};
    wire [3:0] record_reach_x = record_end_x + {2'b00, tolerance};
    wire [3:0] record_reach_y = record_end_y + {2'b00, tolerance};

    wire overlap_x = ({2'b00, entry_low_x} <= record_reach_x) & ({2'b00, record_low_x} <= entry_reach_x);
    wire overlap_y = ({2'b00, entry_low_y} <= record_reach_y) & ({2'b00, record_low_y} <= entry_reach_y);

    assign entry_empty = (entry_dies == 16'd0);
    assign key_equal   = (entry_key == record_key);
    assign match       = ~entry_empty & key_equal & overlap_x & overlap_y;

    // Unite the boxes
    wire [1:0] union_low_x = (entry_low_x < record_low_x) ? entry_low_x : record_low_x;
    wire [1:0] union_low_y = (entry_low_y < record_low_y) ? entry_low_y : record_low_y;
    wire [3:0] union_end_x = (entry_end_x > record_end_x) ? entry_end_x : record_end_x;
    wire [3:0] union_end_y = (entry_end_y > record_end_y) ? entry_end_y : record_end_y;
    wire [2:0] union_ext_x = union_end_x[2:0] - {1'b0, union_low_x};
    wire [2:0] union_ext_y = union_end_y[2:0] - {1'b0, union_low_y};

    wire [7:0] union_peak = (entry_peak > record_peak) ? entry_peak : record_peak;

    // Take the record alone into an empty entry
    wire [63:0] fresh = {2'b00, entry_link, record_die_bit, record_peak, record_key,
                         record_low_x, record_low_y, record_ext_x, record_ext_y, 1'b0};

    // Keep the key and link of a live entry
    wire [63:0] merged = {2'b00, entry_link, entry_dies | record_die_bit, union_peak, entry_key,
                          union_low_x, union_low_y, union_ext_x, union_ext_y, 1'b0};

    assign result = entry_empty ? fresh : merged;

endmodule
