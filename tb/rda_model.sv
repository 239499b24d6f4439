// Zaffre-RDA reference model

`ifndef ZAFFRE_RDA_BANK_COUNT
`define ZAFFRE_RDA_BANK_COUNT 3
`endif

package rda_model_pkg;

    localparam int BANK_COUNT = `ZAFFRE_RDA_BANK_COUNT;
    localparam int BUCKETS = 512;
    localparam int POOL_ENTRIES = 512;

    typedef struct packed {
        logic        link_valid;
        logic [8:0]  link;
        logic [15:0] dies;
        logic [7:0]  peak;
        logic [16:0] key;
        logic [1:0]  low_x;
        logic [1:0]  low_y;
        logic [2:0]  ext_x;
        logic [2:0]  ext_y;
    } entry_t;

    // Fields of a detection after binning and hashing
    typedef struct packed {
        logic [3:0]  die;
        logic [12:0] cell_x;
        logic [12:0] cell_y;
        logic [16:0] key;
        logic [8:0]  bucket;
        logic [2:0]  bank;
        logic [1:0]  low_x;
        logic [1:0]  low_y;
        logic [2:0]  ext_x;
        logic [2:0]  ext_y;
        logic [7:0]  peak;
    } binned_t;

    // Record builders
    function automatic logic [95:0] detection_record(int die, int x, int y, int width, int height,
                                                     int peak, int class_id = 0);
        logic [95:0] record;
        record = '0;
        record[95:94] = 2'b00;
        record[93:90] = die[3:0];
        record[89:70] = x[19:0];
        record[69:50] = y[19:0];
        record[49:42] = width[7:0];
        record[41:34] = height[7:0];
        record[33:22] = peak[11:0];
        record[21:18] = class_id[3:0];
        return record;
    endfunction

    function automatic logic [95:0] config_record(int address, logic [39:0] data);
        logic [95:0] record;
        record = '0;
        record[95:94] = 2'b01;
        record[93:88] = address[5:0];
        record[39:0] = data;
        return record;
    endfunction

    function automatic logic [95:0] flush_record();
        logic [95:0] record;
        record = '0;
        record[95:94] = 2'b10;
        return record;
    endfunction

    // Hash of a cell_bits under a seed
    function automatic logic [16:0] cell_key(logic [12:0] cell_x, logic [12:0] cell_y);
        return {cell_y[12:4], cell_x[12:5]};
    endfunction

    function automatic logic [8:0] cell_bucket(logic [12:0] cell_x, logic [12:0] cell_y,
                                               logic [15:0] seed);
        logic [16:0] key;
        logic [8:0]  index;
        logic [8:0]  mix;
        key = {cell_y[12:4], cell_x[12:5]};
        index = {cell_y[3:0], cell_x[4:0]};
        mix = key[8:0] ^ {1'b0, key[16:9]} ^ seed[8:0];
        return index ^ mix;
    endfunction

    function automatic logic [7:0] cell_fold(logic [12:0] cell_x, logic [12:0] cell_y, logic [15:0] seed);
        logic [25:0] cell_bits;
        cell_bits = {cell_y, cell_x};
        return cell_bits[7:0] ^ cell_bits[15:8] ^ cell_bits[23:16] ^ {6'b0, cell_bits[25:24]} ^ seed[15:8];
    endfunction

    function automatic int cell_bank(logic [12:0] cell_x, logic [12:0] cell_y, logic [15:0] seed);
        return int'(cell_fold(cell_x, cell_y, seed)) % BANK_COUNT;
    endfunction

    // Cell that a key and a bucket give back under a seed
    function automatic logic [25:0] cell_of(logic [16:0] key, logic [8:0] bucket, logic [15:0] seed);
        logic [8:0]  mix;
        logic [8:0]  index;
        logic [12:0] cell_x;
        logic [12:0] cell_y;
        mix = key[8:0] ^ {1'b0, key[16:9]} ^ seed[8:0];
        index = bucket ^ mix;
        cell_x = {key[7:0], index[4:0]};
        cell_y = {key[16:8], index[8:5]};
        return {cell_y, cell_x};
    endfunction

    function automatic int popcount16(logic [15:0] bits);
        int count;
        count = 0;
        for (int i = 0; i < 16; i++) begin
            if (bits[i])
                count++;
        end
        return count;
    endfunction

    // A defect at a fixed cell_bits and box, placed on any die
    class rda_defect;
        int cell_x;
        int cell_y;
        int low_x;
        int low_y;
        int ext_x;
        int ext_y;

        function new(int x, int y, int first_x = 1, int first_y = 1, int span_x = 0, int span_y = 0);
            cell_x = x;
            cell_y = y;
            low_x = first_x;
            low_y = first_y;
            ext_x = span_x;
            ext_y = span_y;
        endfunction

        // Build a detection that bins to this cell_bits and box, offset pixels into its first bin
        function logic [95:0] record(int die, int peak, int shift = 0, logic [39:0] origin = '0,
                                     int offset = 0);
            int          unit;
            logic [19:0] x;
            logic [19:0] y;
            int          width;
            int          height;
            unit = 1 << (shift + 5);
            x = 20'((cell_x * 4 + low_x) * unit + offset) + origin[19:0];
            y = 20'((cell_y * 4 + low_y) * unit + offset) + origin[39:20];
            width = ext_x * unit;
            height = ext_y * unit;
            if (width > 255)
                width = 255;
            if (height > 255)
                height = 255;
            return detection_record(die, int'(x), int'(y), width, height, peak);
        endfunction

        function int bank(logic [15:0] seed = '0);
            return cell_bank(13'(cell_x), 13'(cell_y), seed);
        endfunction

        function int bucket(logic [15:0] seed = '0);
            return int'(cell_bucket(13'(cell_x), 13'(cell_y), seed));
        endfunction
    endclass

    class rda_model;

        // Shadow and live configuration
        logic [39:0] shadow_origin [16];
        logic [2:0]  shadow_bin_shift;
        logic [1:0]  shadow_tolerance;
        logic [4:0]  shadow_die_threshold;
        logic [7:0]  shadow_peak_threshold;
        logic [15:0] shadow_seed;
        logic [39:0] live_origin [16];
        logic [2:0]  live_bin_shift;
        logic [1:0]  live_tolerance;
        logic [4:0]  live_die_threshold;
        logic [7:0]  live_peak_threshold;
        logic [15:0] live_seed;

        // Table
        entry_t buckets [BANK_COUNT][BUCKETS];
        entry_t pool [POOL_ENTRIES];
        int     pool_used;
        int     dropped;

        // Banks that asked for a pool entry since the last clear
        bit [BANK_COUNT-1:0] allocating_banks;
        bit     drop_order_open;

        // Flush window
        // A flush is seen in the cycle after its handshake edge and closes the
        // lanes one edge later, so it takes effect after the records of the
        // next edge. Those records, and a record on the other lane of the
        // flush's own edge, are before the flush. A flush on the next edge is
        // the same flush.
        bit     flush_open;
        int     flush_edges_late;
        int     flush_merged;

        // Predicted output, in the order the model made it
        logic [63:0] out_words [$];
        bit          out_last [$];

        // Statistics
        int detections;
        int merges_bucket;
        int merges_pool;
        int new_bucket;
        int new_pool;
        int drops_total;
        int reports;
        int flushes;
        int max_chain;

        function new();
            drop_order_open = 0;
            flush_edges_late = 0;
            flush_merged = 0;
            reset();
        endfunction

        // Clear the table and load the reset configuration
        function void reset();
            for (int n = 0; n < 16; n++)
                shadow_origin[n] = '0;
            shadow_bin_shift = 3'd0;
            shadow_tolerance = 2'd0;
            shadow_die_threshold = 5'd3;
            shadow_peak_threshold = 8'd255;
            shadow_seed = 16'd0;
            dropped = 0;
            flush_open = 0;
            clear_table();
            copy_live();
        endfunction

        function void clear_table();
            for (int b = 0; b < BANK_COUNT; b++) begin
                for (int i = 0; i < BUCKETS; i++)
                    buckets[b][i] = '0;
            end
            for (int i = 0; i < POOL_ENTRIES; i++)
                pool[i] = '0;
            pool_used = 0;
            allocating_banks = '0;
        endfunction

        function void copy_live();
            for (int n = 0; n < 16; n++)
                live_origin[n] = shadow_origin[n];
            live_bin_shift = shadow_bin_shift;
            live_tolerance = shadow_tolerance;
            live_die_threshold = shadow_die_threshold;
            live_peak_threshold = shadow_peak_threshold;
            live_seed = shadow_seed;
        endfunction

        // Every record so far has finished, so allocations to come cannot overtake them
        function void settle();
            allocating_banks = '0;
        endfunction

        // Take the records accepted on one edge, lane 0 first
        // Call on every edge out of reset, with or without a record, so that
        // a flush from the last edge ends after this edge's records.
        function void accept_edge(bit valid0, logic [95:0] data0, bit valid1, logic [95:0] data1);
            bit closing;
            bit flush;
            closing = flush_open;
            flush = 0;
            if (valid0) begin
                if (data0[95:94] == 2'b10)
                    flush = 1;
                else
                    accept(data0);
            end
            if (valid1) begin
                if (data1[95:94] == 2'b10)
                    flush = 1;
                else
                    accept(data1);
            end
            if (closing) begin
                if (valid0 || valid1)
                    flush_edges_late++;
                if (flush)
                    flush_merged++;
                flush_open = 0;
                do_flush();
            end else if (flush) begin
                flush_open = 1;
            end
        endfunction

        // Side of a flush on which the records of the coming edge land
        function string side_of_edge(bit flush_here);
            if (flush_open)
                return "before the flush of the last edge";
            if (flush_here)
                return "before the flush of this edge";
            return "in the open table";
        endfunction

        function void accept(logic [95:0] data);
            case (data[95:94])
                2'b00: detect(data);
                2'b01: configure(data[93:88], data[39:0]);
                default: ;
            endcase
        endfunction

        function void configure(logic [5:0] address, logic [39:0] data);
            if (address < 6'h10)
                shadow_origin[address[3:0]] = data;
            else if (address == 6'h10)
                shadow_bin_shift = data[2:0];
            else if (address == 6'h11)
                shadow_tolerance = data[1:0];
            else if (address == 6'h12)
                shadow_die_threshold = data[4:0];
            else if (address == 6'h13)
                shadow_peak_threshold = data[7:0];
            else if (address == 6'h14)
                shadow_seed = data[15:0];
        endfunction

        // Drain, summary, clear and live copy
        function void do_flush();
            logic [63:0] summary;
            summary = '0;
            summary[15:0] = dropped[15:0];
            out_words.push_back(summary);
            out_last.push_back(1'b1);
            dropped = 0;
            flushes++;
            clear_table();
            copy_live();
        endfunction

        // Bin one axis of a detection
        function void bin_axis(input logic [19:0] position, input logic [19:0] origin,
                              input logic [7:0] size, input logic [2:0] shift,
                              output logic [12:0] cell_bits, output logic [1:0] low,
                              output logic [2:0] ext);
            logic [19:0] relative;
            logic [20:0] far_edge;
            logic [15:0] first_bin;
            logic [15:0] last_bin;
            logic [15:0] span;
            int          width;
            width = int'(shift) + 5;
            relative = position - origin;
            far_edge = {1'b0, relative} + {13'b0, size};
            first_bin = 16'(relative >> width);
            last_bin = 16'(far_edge >> width);
            span = last_bin - first_bin;
            ext = (span > 3) ? 3'd3 : span[2:0];
            low = first_bin[1:0];
            cell_bits = first_bin[14:2];
        endfunction

        function binned_t bin_record(logic [95:0] data);
            binned_t     binned;
            logic [39:0] origin;
            logic [11:0] peak;
            binned.die = data[93:90];
            origin = live_origin[data[93:90]];
            bin_axis(data[89:70], origin[19:0], data[49:42], live_bin_shift,
                     binned.cell_x, binned.low_x, binned.ext_x);
            bin_axis(data[69:50], origin[39:20], data[41:34], live_bin_shift,
                     binned.cell_y, binned.low_y, binned.ext_y);
            binned.key = cell_key(binned.cell_x, binned.cell_y);
            binned.bucket = cell_bucket(binned.cell_x, binned.cell_y, live_seed);
            binned.bank = 3'(cell_bank(binned.cell_x, binned.cell_y, live_seed));
            peak = data[33:22];
            binned.peak = (peak > 12'd255) ? 8'd255 : peak[7:0];
            return binned;
        endfunction

        // Overlap within tolerance on both axes
        function bit entry_matches(entry_t entry, binned_t record);
            int tolerance;
            int entry_end_x;
            int entry_end_y;
            int record_end_x;
            int record_end_y;
            if (entry.dies == 16'd0)
                return 0;
            if (entry.key != record.key)
                return 0;
            tolerance = int'(live_tolerance);
            entry_end_x = int'(entry.low_x) + int'(entry.ext_x);
            entry_end_y = int'(entry.low_y) + int'(entry.ext_y);
            record_end_x = int'(record.low_x) + int'(record.ext_x);
            record_end_y = int'(record.low_y) + int'(record.ext_y);
            if (int'(entry.low_x) > record_end_x + tolerance)
                return 0;
            if (int'(record.low_x) > entry_end_x + tolerance)
                return 0;
            if (int'(entry.low_y) > record_end_y + tolerance)
                return 0;
            if (int'(record.low_y) > entry_end_y + tolerance)
                return 0;
            return 1;
        endfunction

        function entry_t merged(entry_t entry, binned_t record);
            entry_t result;
            int     low;
            int     high;
            result = entry;
            low = (entry.low_x < record.low_x) ? int'(entry.low_x) : int'(record.low_x);
            high = int'(entry.low_x) + int'(entry.ext_x);
            if (int'(record.low_x) + int'(record.ext_x) > high)
                high = int'(record.low_x) + int'(record.ext_x);
            result.low_x = 2'(low);
            result.ext_x = 3'(high - low);
            low = (entry.low_y < record.low_y) ? int'(entry.low_y) : int'(record.low_y);
            high = int'(entry.low_y) + int'(entry.ext_y);
            if (int'(record.low_y) + int'(record.ext_y) > high)
                high = int'(record.low_y) + int'(record.ext_y);
            result.low_y = 2'(low);
            result.ext_y = 3'(high - low);
            result.dies = entry.dies | (16'd1 << record.die);
            result.peak = (record.peak > entry.peak) ? record.peak : entry.peak;
            return result;
        endfunction

        function entry_t new_entry(binned_t record);
            entry_t entry;
            entry = '0;
            entry.dies = 16'd1 << record.die;
            entry.peak = record.peak;
            entry.key = record.key;
            entry.low_x = record.low_x;
            entry.low_y = record.low_y;
            entry.ext_x = record.ext_x;
            entry.ext_y = record.ext_y;
            return entry;
        endfunction

        function bit by_count(entry_t entry);
            int threshold;
            threshold = (live_die_threshold < 2) ? 2 : int'(live_die_threshold);
            return popcount16(entry.dies) >= threshold;
        endfunction

        function bit by_peak(entry_t entry);
            return entry.peak > live_peak_threshold;
        endfunction

        function bit confirmed(entry_t entry);
            return popcount16(entry.dies) >= 2 && (by_count(entry) || by_peak(entry));
        endfunction

        // Report a merge that confirms its entry
        function void check_report(entry_t source, entry_t result, binned_t record);
            logic [63:0] word;
            if (!confirmed(result) || confirmed(source))
                return;
            word = '0;
            word[63] = by_peak(result);
            word[62] = by_count(result);
            word[61:49] = record.cell_y;
            word[48:36] = record.cell_x;
            word[35:20] = result.dies;
            word[19:12] = result.peak;
            word[11:2] = {result.low_x, result.low_y, result.ext_x, result.ext_y};
            out_words.push_back(word);
            out_last.push_back(1'b0);
            reports++;
        endfunction

        // Fold a detection into the first matching entry in chain order
        function void detect(logic [95:0] data);
            binned_t record;
            entry_t  head;
            entry_t  result;
            logic    link_valid;
            logic [8:0] link;
            int      hops;
            record = bin_record(data);
            detections++;
            head = buckets[record.bank][record.bucket];
            if (entry_matches(head, record)) begin
                result = merged(head, record);
                buckets[record.bank][record.bucket] = result;
                merges_bucket++;
                check_report(head, result, record);
                return;
            end
            if (head.dies == 16'd0) begin
                buckets[record.bank][record.bucket] = new_entry(record);
                new_bucket++;
                return;
            end
            link_valid = head.link_valid;
            link = head.link;
            hops = 0;
            while (link_valid) begin
                entry_t entry;
                entry = pool[link];
                hops++;
                if (hops > max_chain)
                    max_chain = hops;
                if (entry_matches(entry, record)) begin
                    result = merged(entry, record);
                    pool[link] = result;
                    merges_pool++;
                    check_report(entry, result, record);
                    return;
                end
                link_valid = entry.link_valid;
                link = entry.link;
            end
            allocating_banks[record.bank] = 1'b1;
            if (pool_used >= POOL_ENTRIES) begin
                if (dropped < 16'hffff)
                    dropped++;
                drops_total++;
                if (allocating_banks != (BANK_COUNT'(1) << record.bank))
                    drop_order_open = 1;
                return;
            end
            begin
                entry_t entry;
                entry = new_entry(record);
                entry.link_valid = head.link_valid;
                entry.link = head.link;
                pool[pool_used] = entry;
                head.link_valid = 1'b1;
                head.link = 9'(pool_used);
                buckets[record.bank][record.bucket] = head;
                pool_used++;
                new_pool++;
            end
        endfunction

        // Hops from the bucket to the entry of a record, 0 in the bucket, -1 if absent
        function int depth_of(logic [95:0] data);
            binned_t record;
            entry_t  entry;
            int      hops;
            record = bin_record(data);
            entry = buckets[record.bank][record.bucket];
            if (entry_matches(entry, record))
                return 0;
            hops = 0;
            while (entry.link_valid) begin
                entry = pool[entry.link];
                hops++;
                if (entry_matches(entry, record))
                    return hops;
            end
            return -1;
        endfunction

        function string statistics();
            return $sformatf("detections %0d, bucket merges %0d, pool merges %0d, new in bucket %0d, new in pool %0d, drops %0d, reports %0d, flushes %0d, second flushes %0d, longest chain %0d",
                             detections, merges_bucket, merges_pool, new_bucket, new_pool,
                             drops_total, reports, flushes, flush_merged, max_chain);
        endfunction

    endclass

    // Expected words between two table ends
    class rda_epoch;
        int          required [logic [63:0]];
        int          recent [logic [63:0]];
        int          optional [logic [63:0]];
        bit          closed;
        bit          has_summary;
        logic [63:0] summary;
        int          summary_state;

        function new();
            closed = 0;
            has_summary = 0;
            summary = '0;
            summary_state = 0;
        endfunction

        function int outstanding();
            int count;
            count = 0;
            foreach (required[word])
                count += required[word];
            foreach (recent[word])
                count += recent[word];
            return count;
        endfunction

        function string first_outstanding();
            foreach (required[word]) begin
                if (required[word] > 0)
                    return $sformatf("%016h", word);
            end
            foreach (recent[word]) begin
                if (recent[word] > 0)
                    return $sformatf("%016h", word);
            end
            return "none";
        endfunction

        function bit take(logic [63:0] word);
            if (required.exists(word) && required[word] > 0) begin
                required[word]--;
                return 1;
            end
            if (recent.exists(word) && recent[word] > 0) begin
                recent[word]--;
                return 1;
            end
            if (optional.exists(word) && optional[word] > 0) begin
                optional[word]--;
                return 1;
            end
            return 0;
        endfunction

        // Words after the last checkpoint may be lost
        function void loosen_recent();
            foreach (recent[word]) begin
                if (optional.exists(word))
                    optional[word] += recent[word];
                else
                    optional[word] = recent[word];
            end
            recent.delete();
            if (summary_state == 1)
                summary_state = 2;
        endfunction

        function void settle_recent();
            foreach (recent[word]) begin
                if (required.exists(word))
                    required[word] += recent[word];
                else
                    required[word] = recent[word];
            end
            recent.delete();
            if (summary_state == 1)
                summary_state = 0;
        endfunction

        function void loosen_all();
            foreach (required[word]) begin
                if (optional.exists(word))
                    optional[word] += required[word];
                else
                    optional[word] = required[word];
            end
            required.delete();
            loosen_recent();
            if (summary_state == 0)
                summary_state = 2;
        endfunction
    endclass

    // Report stream against the model's words
    class rda_scoreboard;
        rda_epoch epochs [$];
        string    error;
        int       received_reports;
        int       received_summaries;
        int       expected_reports;
        int       expected_summaries;

        function new();
            rda_epoch epoch;
            epoch = new();
            epochs.push_back(epoch);
            error = "";
        endfunction

        // Move the model's new words into the open epoch
        function void collect(rda_model model);
            while (model.out_words.size() > 0) begin
                logic [63:0] word;
                bit          last;
                rda_epoch    epoch;
                word = model.out_words.pop_front();
                last = model.out_last.pop_front();
                epoch = epochs[epochs.size() - 1];
                if (last) begin
                    epoch.closed = 1;
                    epoch.has_summary = 1;
                    epoch.summary = word;
                    epoch.summary_state = 1;
                    epoch = new();
                    epochs.push_back(epoch);
                    expected_summaries++;
                end else begin
                    if (epoch.recent.exists(word))
                        epoch.recent[word]++;
                    else
                        epoch.recent[word] = 1;
                    expected_reports++;
                end
            end
        endfunction

        // Every word expected so far_edge has reached the FIFO
        function void checkpoint();
            foreach (epochs[i])
                epochs[i].settle_recent();
        endfunction

        // A core reset loses what had not reached the FIFO
        function void core_reset();
            rda_epoch epoch;
            foreach (epochs[i])
                epochs[i].loosen_recent();
            epochs[epochs.size() - 1].closed = 1;
            epoch = new();
            epochs.push_back(epoch);
        endfunction

        // A report reset loses what was in the FIFO
        function void report_reset(bit all_in_fifo);
            rda_epoch epoch;
            if (all_in_fifo) begin
                epochs.delete();
                epoch = new();
                epochs.push_back(epoch);
            end else begin
                foreach (epochs[i])
                    epochs[i].loosen_all();
            end
        endfunction

        function bit skippable(rda_epoch epoch);
            return epoch.closed && (!epoch.has_summary || epoch.summary_state == 2);
        endfunction

        // Match one word from the stream, returning 0 with error set on a mismatch
        function bit receive(logic [63:0] word, bit last);
            if (last != (word[63:62] == 2'b00)) begin
                error = $sformatf("rpt_tlast %0d with word %016h", last, word);
                return 0;
            end
            forever begin
                rda_epoch epoch;
                epoch = epochs[0];
                if (!last && epoch.take(word)) begin
                    received_reports++;
                    return 1;
                end
                if (last && epoch.closed && epoch.has_summary && epoch.summary == word) begin
                    if (epoch.outstanding() != 0) begin
                        error = $sformatf("summary %016h ahead of %0d reports, first %s",
                                          word, epoch.outstanding(), epoch.first_outstanding());
                        return 0;
                    end
                    received_summaries++;
                    void'(epochs.pop_front());
                    if (epochs.size() == 0) begin
                        epoch = new();
                        epochs.push_back(epoch);
                    end
                    return 1;
                end
                if (epochs.size() > 1 && skippable(epoch)) begin
                    if (epoch.outstanding() != 0) begin
                        error = $sformatf("word %016h last %0d while %0d earlier reports are missing, first %s",
                                          word, last, epoch.outstanding(), epoch.first_outstanding());
                        return 0;
                    end
                    void'(epochs.pop_front());
                    continue;
                end
                if (last && epoch.closed && epoch.has_summary)
                    error = $sformatf("summary %016h, expected %016h", word, epoch.summary);
                else
                    error = $sformatf("unexpected word %016h last %0d", word, last);
                return 0;
            end
        endfunction

        // Count what is still owed by the relative
        function int outstanding();
            int count;
            count = 0;
            foreach (epochs[i]) begin
                count += epochs[i].outstanding();
                if (epochs[i].has_summary && epochs[i].summary_state != 2)
                    count++;
            end
            return count;
        endfunction

        function string first_outstanding();
            foreach (epochs[i]) begin
                if (epochs[i].outstanding() != 0)
                    return $sformatf("report %s", epochs[i].first_outstanding());
                if (epochs[i].has_summary && epochs[i].summary_state != 2)
                    return $sformatf("summary %016h", epochs[i].summary);
            end
            return "none";
        endfunction
    endclass

endpackage
