// Bank partition testbench

module vnm_partition_tb;

    localparam QUEUE_DEPTH = 8;
    localparam RMW_BOUND = 12;
    localparam CLEAR_BOUND = 300;
    localparam CLEAR_WORDS = 256;
    localparam LOOKUP_TIMEOUT = 400;
    localparam ERROR_LIMIT = 40;
    localparam NONE = 2;

    // Clock
    reg clk;
    real period_ns;
    integer cycle;

    initial begin
        clk = 1'b0;
        period_ns = 0.909;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Device ports
    reg        rst_n;
    reg        scan_en;
    reg        test_mode;
    reg  [1:0] scan_in;
    wire [1:0] scan_out;

    reg  [3:0]  lk_valid;
    reg  [7:0]  lk_bucket [0:3];
    reg  [31:0] lk_key [0:3];
    reg  [3:0]  lk_tag [0:3];
    wire [3:0]  lk_credit;

    reg  [1:0]  upd_valid;
    reg  [1:0]  upd_op [0:1];
    reg  [7:0]  upd_bucket [0:1];
    reg  [1:0]  upd_slot [0:1];
    reg  [31:0] upd_key [0:1];
    reg  [56:0] upd_data [0:1];
    reg  [13:0] upd_inject [0:1];

    wire        tx_rsp_valid;
    wire        tx_rsp_port;
    wire [3:0]  tx_rsp_tag;
    wire        tx_rsp_hit;
    wire [23:0] tx_rsp_value;
    wire        tx_rsp_corrected;
    wire        tx_rsp_error;
    wire [1:0]  tx_rsp_err_slot;
    wire [7:0]  tx_rsp_bucket;
    wire        tx_upd_rsp_valid;
    wire        tx_upd_rsp_found;
    wire [1:0]  tx_upd_rsp_found_slot;
    wire        tx_upd_rsp_free;
    wire [1:0]  tx_upd_rsp_free_slot;
    wire        tx_upd_rsp_done;
    wire [56:0] tx_upd_rsp_data;
    wire        tx_upd_rsp_data_error;
    wire        tx_upd_rsp_corrected;

    wire        rx_rsp_valid;
    wire        rx_rsp_port;
    wire [3:0]  rx_rsp_tag;
    wire        rx_rsp_hit;
    wire [31:0] rx_rsp_value;
    wire        rx_rsp_corrected;
    wire        rx_rsp_error;
    wire [1:0]  rx_rsp_err_slot;
    wire [7:0]  rx_rsp_bucket;
    wire        rx_upd_rsp_valid;
    wire        rx_upd_rsp_found;
    wire [1:0]  rx_upd_rsp_found_slot;
    wire        rx_upd_rsp_free;
    wire [1:0]  rx_upd_rsp_free_slot;
    wire        rx_upd_rsp_done;
    wire [56:0] rx_upd_rsp_data;
    wire        rx_upd_rsp_data_error;
    wire        rx_upd_rsp_corrected;

    vnm_partition dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in),
        .scan_out              (scan_out),
        .tx_lk0_valid          (lk_valid[0]),
        .tx_lk0_bucket         (lk_bucket[0]),
        .tx_lk0_key            (lk_key[0]),
        .tx_lk0_tag            (lk_tag[0]),
        .tx_lk0_credit         (lk_credit[0]),
        .tx_lk1_valid          (lk_valid[1]),
        .tx_lk1_bucket         (lk_bucket[1]),
        .tx_lk1_key            (lk_key[1]),
        .tx_lk1_tag            (lk_tag[1]),
        .tx_lk1_credit         (lk_credit[1]),
        .tx_rsp_valid          (tx_rsp_valid),
        .tx_rsp_port           (tx_rsp_port),
        .tx_rsp_tag            (tx_rsp_tag),
        .tx_rsp_hit            (tx_rsp_hit),
        .tx_rsp_value          (tx_rsp_value),
        .tx_rsp_corrected      (tx_rsp_corrected),
        .tx_rsp_error          (tx_rsp_error),
        .tx_rsp_err_slot       (tx_rsp_err_slot),
        .tx_rsp_bucket         (tx_rsp_bucket),
        .tx_upd_req_valid      (upd_valid[0]),
        .tx_upd_req_op         (upd_op[0]),
        .tx_upd_req_bucket     (upd_bucket[0]),
        .tx_upd_req_slot       (upd_slot[0]),
        .tx_upd_req_key        (upd_key[0]),
        .tx_upd_req_data       (upd_data[0]),
        .tx_upd_req_inject     (upd_inject[0]),
        .tx_upd_rsp_valid      (tx_upd_rsp_valid),
        .tx_upd_rsp_found      (tx_upd_rsp_found),
        .tx_upd_rsp_found_slot (tx_upd_rsp_found_slot),
        .tx_upd_rsp_free       (tx_upd_rsp_free),
        .tx_upd_rsp_free_slot  (tx_upd_rsp_free_slot),
        .tx_upd_rsp_done       (tx_upd_rsp_done),
        .tx_upd_rsp_data       (tx_upd_rsp_data),
        .tx_upd_rsp_data_error (tx_upd_rsp_data_error),
        .tx_upd_rsp_corrected  (tx_upd_rsp_corrected),
        .rx_lk0_valid          (lk_valid[2]),
        .rx_lk0_bucket         (lk_bucket[2]),
        .rx_lk0_key            (lk_key[2][23:0]),
        .rx_lk0_tag            (lk_tag[2]),
        .rx_lk0_credit         (lk_credit[2]),
        .rx_lk1_valid          (lk_valid[3]),
        .rx_lk1_bucket         (lk_bucket[3]),
        .rx_lk1_key            (lk_key[3][23:0]),
        .rx_lk1_tag            (lk_tag[3]),
        .rx_lk1_credit         (lk_credit[3]),
        .rx_rsp_valid          (rx_rsp_valid),
        .rx_rsp_port           (rx_rsp_port),
        .rx_rsp_tag            (rx_rsp_tag),
        .rx_rsp_hit            (rx_rsp_hit),
        .rx_rsp_value          (rx_rsp_value),
        .rx_rsp_corrected      (rx_rsp_corrected),
        .rx_rsp_error          (rx_rsp_error),
        .rx_rsp_err_slot       (rx_rsp_err_slot),
        .rx_rsp_bucket         (rx_rsp_bucket),
        .rx_upd_req_valid      (upd_valid[1]),
        .rx_upd_req_op         (upd_op[1]),
        .rx_upd_req_bucket     (upd_bucket[1]),
        .rx_upd_req_slot       (upd_slot[1]),
        .rx_upd_req_key        (upd_key[1][23:0]),
        .rx_upd_req_data       (upd_data[1]),
        .rx_upd_req_inject     (upd_inject[1]),
        .rx_upd_rsp_valid      (rx_upd_rsp_valid),
        .rx_upd_rsp_found      (rx_upd_rsp_found),
        .rx_upd_rsp_found_slot (rx_upd_rsp_found_slot),
        .rx_upd_rsp_free       (rx_upd_rsp_free),
        .rx_upd_rsp_free_slot  (rx_upd_rsp_free_slot),
        .rx_upd_rsp_done       (rx_upd_rsp_done),
        .rx_upd_rsp_data       (rx_upd_rsp_data),
        .rx_upd_rsp_data_error (rx_upd_rsp_data_error),
        .rx_upd_rsp_corrected  (rx_upd_rsp_corrected)
    );

    // Run state
    reg [8*16-1:0] test_name;
    integer seed;
    integer error_count;
    integer watchdog_cycles;
    integer random_state;

    // Reset control
    integer reset_hold;
    integer judge_from;
    integer send_from;

    // Hsiao code
    reg [6:0]  hsiao_column [0:56];
    reg [56:0] check_mask [0:6];

    // Bank model, index {table, bucket, slot}
    reg [63:0] memory [0:2047];
    reg [63:0] snapshot [0:2047];
    reg [1:0]  memory_known;

    // Sender side, source index {table, port}
    integer credits [0:3];
    integer tag_next [0:3];
    integer generate_rate [0:3];

    // Queued stimulus
    reg [7:0]  queued_bucket [0:255];
    reg [31:0] queued_key [0:255];
    integer    queued_head [0:3];
    integer    queued_count [0:3];

    // Lookups sent and not answered
    reg [7:0]  pending_bucket [0:127];
    reg [31:0] pending_key [0:127];
    reg [3:0]  pending_tag [0:127];
    integer    pending_capture [0:127];
    integer    pending_head [0:3];
    integer    pending_count [0:3];

    // Credit bookkeeping
    reg [15:0] credit_history [0:3];
    integer credits_through_read [0:3];
    integer reads_through [0:3];
    integer credits_seen [0:3];
    integer owed_port [0:1];

    // Read-modify-write requests
    reg [1:0]  rmw_pending;
    reg [1:0]  rmw_busy;
    reg [1:0]  rmw_generate;
    integer    rmw_next_ok [0:1];
    reg [1:0]  request_op [0:1];
    reg [7:0]  request_bucket [0:1];
    reg [1:0]  request_slot [0:1];
    reg [31:0] request_key [0:1];
    reg [56:0] request_data [0:1];
    reg [13:0] request_inject [0:1];

    // Last read-modify-write, as seen by lookups
    reg [1:0]  window_valid;
    reg [1:0]  window_clear;
    reg [1:0]  window_done;
    reg [1:0]  window_answered;
    reg [1:0]  window_old_unknown;
    reg [7:0]  window_bucket [0:1];
    reg [1:0]  window_slot [0:1];
    reg [63:0] window_old [0:1];
    reg [63:0] window_new [0:1];
    reg [1:0]  window_op [0:1];
    integer    window_capture [0:1];
    integer    window_answer [0:1];
    integer    window_old_last [0:1];
    integer    window_new_first [0:1];
    integer    window_stolen [0:1];
    reg [1:0]  window_timeout;

    // Expected answer of the request in flight
    reg [1:0]  expected_found;
    reg [1:0]  expected_free;
    reg [1:0]  expected_data_error;
    reg [1:0]  expected_corrected;
    reg [1:0]  expected_found_slot [0:1];
    reg [1:0]  expected_free_slot [0:1];
    reg [56:0] expected_data [0:1];

    // Last answer, for the test sequences
    reg [1:0]  last_done;
    reg [1:0]  last_found;
    reg [1:0]  last_free;
    reg [1:0]  last_free_slot [0:1];

    // Sampled outputs of one table
    reg        seen_rsp_valid;
    reg        seen_rsp_port;
    reg [3:0]  seen_rsp_tag;
    reg        seen_rsp_hit;
    reg [31:0] seen_rsp_value;
    reg        seen_rsp_corrected;
    reg        seen_rsp_error;
    reg [1:0]  seen_rsp_err_slot;
    reg [7:0]  seen_rsp_bucket;
    reg        seen_upd_valid;
    reg        seen_upd_found;
    reg [1:0]  seen_upd_found_slot;
    reg        seen_upd_free;
    reg [1:0]  seen_upd_free_slot;
    reg        seen_upd_done;
    reg [56:0] seen_upd_data;
    reg        seen_upd_data_error;
    reg        seen_upd_corrected;

    // Run totals, index table
    integer total_results [0:1];
    integer total_hits [0:1];
    integer total_corrected [0:1];
    integer total_errors [0:1];
    integer total_either [0:1];
    integer total_answers [0:1];
    integer total_done [0:1];

    // Workload figures
    integer measure_on;
    integer measure_cycles;
    integer measure_results [0:1];

    integer i;

    // Count one failed check
    task count_error;
        begin
            error_count = error_count + 1;
            if (error_count >= ERROR_LIMIT) begin
                $display("[%0d] too many errors, stopping", cycle);
                $display("BENCH FAIL: %0d errors", error_count);
                $finish;
            end
        end
    endtask

    // Name a table
    function [15:0] table_name(input table_index);
        table_name = table_index ? "rx" : "tx";
    endfunction

    // Draw a random word
    function [31:0] random_word(input dummy);
        reg [31:0] value;
        begin
            value = random_state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            random_state = value;
            random_word = value;
        end
    endfunction

    function [31:0] random_below(input [31:0] limit);
        random_below = random_word(0) % limit;
    endfunction

    function [31:0] random_key(input table_index);
        reg [31:0] value;
        begin
            value = random_word(0);
            random_key = table_index ? {8'h00, value[23:0]} : value;
        end
    endfunction

    function [31:0] random_value(input table_index);
        reg [31:0] value;
        begin
            value = random_word(0);
            random_value = table_index ? value : {8'h00, value[23:0]};
        end
    endfunction

    // Build the code columns
    task build_code;
        integer value;
        integer weight;
        integer count;
        integer bit_index;
        begin
            count = 0;
            for (weight = 3; weight <= 7; weight = weight + 2) begin
                for (value = 0; value < 128; value = value + 1) begin
                    if (value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] == weight) begin
                        hsiao_column[count] = value[6:0];
                        count = count + 1;
                    end
                end
            end
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
                check_mask[bit_index] = 57'd0;
                for (value = 0; value < 57; value = value + 1) begin
                    check_mask[bit_index][value] = hsiao_column[value][bit_index];
                end
            end
        end
    endtask

    function [6:0] check_bits(input [56:0] data);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
                check_bits[bit_index] = ^(data & check_mask[bit_index]);
            end
        end
    endfunction

    function [63:0] encode(input [56:0] data);
        encode = {check_bits(data), data};
    endfunction

    // Decode into {status, data}: status 0 good, 1 corrected, 2 uncorrectable
    function [58:0] decode(input [63:0] word);
        reg [6:0]  syndrome;
        reg [56:0] data;
        reg [1:0]  status;
        integer bit_index;
        begin
            data = word[56:0];
            syndrome = word[63:57] ^ check_bits(data);
            status = 2'd0;
            if (syndrome != 7'd0) begin
                if (^syndrome) begin
                    status = 2'd1;
                    for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin
                        if (hsiao_column[bit_index] == syndrome) begin
                            data[bit_index] = ~data[bit_index];
                        end
                    end
                end else begin
                    status = 2'd2;
                end
            end
            decode = {status, data};
        end
    endfunction

    // Entry fields
    function [56:0] make_entry(input table_index, input valid, input [31:0] key, input [31:0] value);
        if (table_index) begin
            make_entry = {valid, key[23:0], value[31:0]};
        end else begin
            make_entry = {valid, key[31:0], value[23:0]};
        end
    endfunction

    function [31:0] entry_key(input table_index, input [56:0] data);
        entry_key = table_index ? {8'h00, data[55:32]} : data[55:24];
    endfunction

    function [31:0] entry_value(input table_index, input [56:0] data);
        entry_value = table_index ? data[31:0] : {8'h00, data[23:0]};
    endfunction

    function [63:0] inject_mask(input [13:0] inject);
        begin
            inject_mask = 64'd0;
            if (inject[0]) begin
                inject_mask = inject_mask ^ (64'd1 << inject[6:1]);
            end
            if (inject[7]) begin
                inject_mask = inject_mask ^ (64'd1 << inject[13:8]);
            end
        end
    endfunction

    function [10:0] word_index(input table_index, input [7:0] bucket, input [1:0] slot);
        word_index = {table_index, bucket, slot};
    endfunction

    function [255:0] bucket_words(input table_index, input [7:0] bucket);
        integer slot;
        begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                bucket_words[64 * slot +: 64] = memory[word_index(table_index, bucket, slot)];
            end
        end
    endfunction

    function [255:0] snapshot_words(input table_index, input [7:0] bucket);
        integer slot;
        begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                snapshot_words[64 * slot +: 64] = snapshot[word_index(table_index, bucket, slot)];
            end
        end
    endfunction

    // Expected lookup result {error, err_slot, corrected, hit, value}
    function [36:0] expect_lookup(input table_index, input [31:0] key, input [255:0] words);
        reg [58:0] decoded;
        reg        hit;
        reg [31:0] value;
        reg        corrected;
        reg        error;
        reg [1:0]  err_slot;
        integer slot;
        begin
            hit = 1'b0;
            value = 32'd0;
            corrected = 1'b0;
            error = 1'b0;
            err_slot = 2'd0;
            for (slot = 3; slot >= 0; slot = slot - 1) begin
                decoded = decode(words[64 * slot +: 64]);
                if (decoded[58:57] == 2'd2) begin
                    error = 1'b1;
                    err_slot = slot;
                end else begin
                    if (decoded[58:57] == 2'd1) begin
                        corrected = 1'b1;
                    end
                    if (decoded[56] && entry_key(table_index, decoded[56:0]) == key) begin
                        hit = 1'b1;
                        value = entry_value(table_index, decoded[56:0]);
                    end
                end
            end
            expect_lookup = {error, err_slot, corrected, hit, value};
        end
    endfunction

    function result_matches(input [36:0] expected, input hit, input [31:0] value, input corrected, input error, input [1:0] err_slot);
        begin
            result_matches = hit == expected[32] && value == expected[31:0] && corrected == expected[33] && error == expected[36] && (!error || err_slot == expected[35:34]);
        end
    endfunction

    // Reset the bench's view of the partition
    task reset_model;
        integer s;
        integer t;
        begin
            for (s = 0; s < 4; s = s + 1) begin
                credits[s] = QUEUE_DEPTH;
                queued_count[s] = 0;
                pending_count[s] = 0;
                credit_history[s] = 16'd0;
                credits_through_read[s] = 0;
                reads_through[s] = 0;
                credits_seen[s] = 0;
                generate_rate[s] = 0;
            end
            for (t = 0; t < 2; t = t + 1) begin
                owed_port[t] = NONE;
                rmw_next_ok[t] = 0;
            end
            rmw_pending = 2'd0;
            rmw_busy = 2'd0;
            rmw_generate = 2'd0;
            window_valid = 2'd0;
            window_timeout = 2'd0;
            memory_known = 2'd0;
        end
    endtask

    // Sample the outputs of one table
    task sample_table(input table_index);
        begin
            if (!table_index) begin
                seen_rsp_valid = tx_rsp_valid;
                seen_rsp_port = tx_rsp_port;
                seen_rsp_tag = tx_rsp_tag;
                seen_rsp_hit = tx_rsp_hit;
                seen_rsp_value = {8'h00, tx_rsp_value};
                seen_rsp_corrected = tx_rsp_corrected;
                seen_rsp_error = tx_rsp_error;
                seen_rsp_err_slot = tx_rsp_err_slot;
                seen_rsp_bucket = tx_rsp_bucket;
                seen_upd_valid = tx_upd_rsp_valid;
                seen_upd_found = tx_upd_rsp_found;
                seen_upd_found_slot = tx_upd_rsp_found_slot;
                seen_upd_free = tx_upd_rsp_free;
                seen_upd_free_slot = tx_upd_rsp_free_slot;
                seen_upd_done = tx_upd_rsp_done;
                seen_upd_data = tx_upd_rsp_data;
                seen_upd_data_error = tx_upd_rsp_data_error;
                seen_upd_corrected = tx_upd_rsp_corrected;
            end else begin
                seen_rsp_valid = rx_rsp_valid;
                seen_rsp_port = rx_rsp_port;
                seen_rsp_tag = rx_rsp_tag;
                seen_rsp_hit = rx_rsp_hit;
                seen_rsp_value = rx_rsp_value;
                seen_rsp_corrected = rx_rsp_corrected;
                seen_rsp_error = rx_rsp_error;
                seen_rsp_err_slot = rx_rsp_err_slot;
                seen_rsp_bucket = rx_rsp_bucket;
                seen_upd_valid = rx_upd_rsp_valid;
                seen_upd_found = rx_upd_rsp_found;
                seen_upd_found_slot = rx_upd_rsp_found_slot;
                seen_upd_free = rx_upd_rsp_free;
                seen_upd_free_slot = rx_upd_rsp_free_slot;
                seen_upd_done = rx_upd_rsp_done;
                seen_upd_data = rx_upd_rsp_data;
                seen_upd_data_error = rx_upd_rsp_data_error;
                seen_upd_corrected = rx_upd_rsp_corrected;
            end
        end
    endtask

    // Check one read-modify-write answer against the model
    task check_answer(input table_index);
        integer latency;
        integer index;
        begin
            if (!rmw_busy[table_index]) begin
                $display("ERROR [%0d] %0s update answer with no request in flight", cycle, table_name(table_index));
                count_error;
            end else begin
                latency = cycle - window_capture[table_index];
                total_answers[table_index] = total_answers[table_index] + 1;
                total_done[table_index] = total_done[table_index] + seen_upd_done;
                last_done[table_index] = seen_upd_done;
                last_found[table_index] = seen_upd_found;
                last_free[table_index] = seen_upd_free;
                last_free_slot[table_index] = seen_upd_free_slot;
                if (window_clear[table_index]) begin
                    if (latency > CLEAR_BOUND || latency < CLEAR_WORDS) begin
                        $display("ERROR [%0d] %0s clear answered %0d cycles after capture, expected %0d to %0d", cycle, table_name(table_index), latency, CLEAR_WORDS, CLEAR_BOUND);
                        count_error;
                    end
                    // Expect no error flags, since a clear reads nothing
                    if (seen_upd_done !== 1'b1 || seen_upd_data_error !== 1'b0 || seen_upd_corrected !== 1'b0) begin
                        $display("ERROR [%0d] %0s clear answered with done %b data_error %b corrected %b", cycle, table_name(table_index), seen_upd_done, seen_upd_data_error, seen_upd_corrected);
                        count_error;
                    end
                    for (index = 0; index < 1024; index = index + 1) begin
                        memory[{table_index, index[9:0]}] = 64'd0;
                    end
                    memory_known[table_index] = 1'b1;
                end else begin
                    if (latency > RMW_BOUND) begin
                        $display("ERROR [%0d] %0s op %0d answered %0d cycles after capture, limit %0d", cycle, table_name(table_index), window_op[table_index], latency, RMW_BOUND);
                        count_error;
                    end
                    if (memory_known[table_index]) begin
                        if (seen_upd_done !== window_done[table_index]
                            || seen_upd_found !== expected_found[table_index]
                            || (expected_found[table_index] && seen_upd_found_slot !== expected_found_slot[table_index])
                            || seen_upd_free !== expected_free[table_index]
                            || (expected_free[table_index] && seen_upd_free_slot !== expected_free_slot[table_index])
                            || seen_upd_data_error !== expected_data_error[table_index]
                            || (!expected_data_error[table_index] && seen_upd_data !== expected_data[table_index])
                            || seen_upd_corrected !== expected_corrected[table_index]) begin
                            $display("ERROR [%0d] %0s op %0d bucket 0x%02h slot %0d: seen done %b found %b/%0d free %b/%0d data %015h data_error %b corrected %b", cycle, table_name(table_index), window_op[table_index], window_bucket[table_index], window_slot[table_index], seen_upd_done, seen_upd_found, seen_upd_found_slot, seen_upd_free, seen_upd_free_slot, seen_upd_data, seen_upd_data_error, seen_upd_corrected);
                            $display("      expected done %b found %b/%0d free %b/%0d data %015h data_error %b corrected %b", window_done[table_index], expected_found[table_index], expected_found_slot[table_index], expected_free[table_index], expected_free_slot[table_index], expected_data[table_index], expected_data_error[table_index], expected_corrected[table_index]);
                            count_error;
                        end
                        if (window_done[table_index]) begin
                            memory[word_index(table_index, window_bucket[table_index], window_slot[table_index])] = window_new[table_index];
                        end
                    end
                end
                window_answered[table_index] = 1'b1;
                window_answer[table_index] = cycle;
                rmw_busy[table_index] = 1'b0;
                rmw_next_ok[table_index] = cycle + 3;
            end
        end
    endtask

    // Check one lookup result against the model
    task check_result(input table_index, input [7:0] bucket, input [31:0] key, input [3:0] tag, input integer read_edge);
        reg [255:0] words_a;
        reg [255:0] words_b;
        reg         unknown_a;
        reg         unknown_b;
        reg         either;
        reg [36:0]  expected_a;
        reg [36:0]  expected_b;
        reg         match_a;
        reg         match_b;
        reg [255:0] old_words;
        reg [255:0] new_words;
        begin
            words_a = bucket_words(table_index, bucket);
            unknown_a = !memory_known[table_index];
            words_b = words_a;
            unknown_b = unknown_a;
            either = 1'b0;
            if (window_valid[table_index] && (window_clear[table_index] || window_bucket[table_index] == bucket)) begin
                if (window_clear[table_index]) begin
                    old_words = snapshot_words(table_index, bucket);
                    new_words = 256'd0;
                end else begin
                    old_words = words_a;
                    new_words = words_a;
                    old_words[64 * window_slot[table_index] +: 64] = window_old[table_index];
                    new_words[64 * window_slot[table_index] +: 64] = window_new[table_index];
                end
                if (read_edge <= window_capture[table_index] + 1) begin
                    words_a = old_words;
                    unknown_a = window_clear[table_index] ? window_old_unknown[table_index] : unknown_a;
                end else if (window_answered[table_index] && read_edge >= window_answer[table_index]) begin
                    words_a = new_words;
                    unknown_a = window_clear[table_index] ? 1'b0 : unknown_a;
                end else begin
                    either = 1'b1;
                    words_a = old_words;
                    words_b = new_words;
                    unknown_b = window_clear[table_index] ? 1'b0 : unknown_a;
                    unknown_a = window_clear[table_index] ? window_old_unknown[table_index] : unknown_a;
                end
            end
            total_results[table_index] = total_results[table_index] + 1;
            total_hits[table_index] = total_hits[table_index] + seen_rsp_hit;
            total_corrected[table_index] = total_corrected[table_index] + seen_rsp_corrected;
            total_errors[table_index] = total_errors[table_index] + seen_rsp_error;
            total_either[table_index] = total_either[table_index] + either;
            expected_a = expect_lookup(table_index, key, words_a);
            expected_b = expect_lookup(table_index, key, words_b);
            match_a = unknown_a || result_matches(expected_a, seen_rsp_hit, seen_rsp_value, seen_rsp_corrected, seen_rsp_error, seen_rsp_err_slot);
            match_b = either && (unknown_b || result_matches(expected_b, seen_rsp_hit, seen_rsp_value, seen_rsp_corrected, seen_rsp_error, seen_rsp_err_slot));
            if (!match_a && !match_b) begin
                $display("ERROR [%0d] %0s lookup port %0d tag %0d bucket 0x%02h key 0x%08h read at edge %0d: seen hit %b value 0x%08h corrected %b error %b err_slot %0d", cycle, table_name(table_index), seen_rsp_port, tag, bucket, key, read_edge, seen_rsp_hit, seen_rsp_value, seen_rsp_corrected, seen_rsp_error, seen_rsp_err_slot);
                $display("      expected hit %b value 0x%08h corrected %b error %b err_slot %0d", expected_a[32], expected_a[31:0], expected_a[33], expected_a[36], expected_a[35:34]);
                if (either) begin
                    $display("      or, after the update, hit %b value 0x%08h corrected %b error %b err_slot %0d", expected_b[32], expected_b[31:0], expected_b[33], expected_b[36], expected_b[35:34]);
                end
                count_error;
            end

            // Old and new contents must not interleave around one update
            if (either && !window_clear[table_index] && !unknown_a && match_a != match_b) begin
                if (match_a && read_edge > window_old_last[table_index]) begin
                    window_old_last[table_index] = read_edge;
                end
                if (match_b && read_edge < window_new_first[table_index]) begin
                    window_new_first[table_index] = read_edge;
                end
                if (window_old_last[table_index] >= window_new_first[table_index]) begin
                    $display("ERROR [%0d] %0s bucket 0x%02h: a lookup read at edge %0d saw the old entry after one read at edge %0d saw the new one", cycle, table_name(table_index), bucket, window_old_last[table_index], window_new_first[table_index]);
                    count_error;
                end
            end
        end
    endtask

    // Follow the lookups of one table read at edge cycle - 3
    task process_lookups(input table_index);
        integer read_edge;
        integer port;
        integer other;
        integer source;
        integer index;
        integer capture;
        reg [1:0] eligible;
        reg busy;
        begin
            read_edge = cycle - 3;
            for (port = 0; port < 2; port = port + 1) begin
                source = 2 * table_index + port;
                eligible[port] = pending_count[source] > 0 && pending_capture[source * 32 + pending_head[source]] <= read_edge - 1;
            end
            busy = window_valid[table_index] && read_edge >= window_capture[table_index] + 1 && (!window_answered[table_index] || read_edge <= window_answer[table_index]);

            if (seen_rsp_valid) begin
                port = seen_rsp_port;
                other = 1 - port;
                source = 2 * table_index + port;
                if (measure_on) begin
                    measure_results[table_index] = measure_results[table_index] + 1;
                end
                if (pending_count[source] == 0) begin
                    $display("ERROR [%0d] %0s result for port %0d tag %0d with no lookup outstanding", cycle, table_name(table_index), port, seen_rsp_tag);
                    count_error;
                end else begin
                    index = source * 32 + pending_head[source];
                    capture = pending_capture[index];
                    pending_head[source] = (pending_head[source] + 1) % 32;
                    pending_count[source] = pending_count[source] - 1;
                    reads_through[source] = reads_through[source] + 1;
                    if (seen_rsp_tag !== pending_tag[index] || seen_rsp_bucket !== pending_bucket[index]) begin
                        $display("ERROR [%0d] %0s result port %0d tag %0d bucket 0x%02h, expected tag %0d bucket 0x%02h (order of queue %0d)", cycle, table_name(table_index), port, seen_rsp_tag, seen_rsp_bucket, pending_tag[index], pending_bucket[index], port);
                        count_error;
                    end
                    if (capture > read_edge - 1) begin
                        $display("ERROR [%0d] %0s result port %0d tag %0d only %0d cycles after its capture at edge %0d", cycle, table_name(table_index), port, pending_tag[index], cycle - capture, capture);
                        count_error;
                    end else begin
                        check_result(table_index, pending_bucket[index], pending_key[index], pending_tag[index], read_edge);
                    end

                    // Alternate the queues while both wait
                    if (owed_port[table_index] != NONE && owed_port[table_index] != port) begin
                        $display("ERROR [%0d] %0s port %0d read at edge %0d while port %0d had waited since the previous grant", cycle, table_name(table_index), port, read_edge, other);
                        count_error;
                    end
                    owed_port[table_index] = eligible[other] ? other : NONE;

                    // Bypass returns its credit with the read
                    if (capture == read_edge - 1 && !credit_history[source][3]) begin
                        $display("ERROR [%0d] %0s port %0d tag %0d captured at edge %0d: no credit pulse after edge %0d", cycle, table_name(table_index), port, pending_tag[index], capture, read_edge);
                        count_error;
                    end
                end
            end else if (eligible != 2'b00) begin
                if (busy) begin
                    window_stolen[table_index] = window_stolen[table_index] + 1;
                end else begin
                    port = eligible[0] ? 0 : 1;
                    source = 2 * table_index + port;
                    index = source * 32 + pending_head[source];
                    $display("ERROR [%0d] %0s bank idle at edge %0d while port %0d tag %0d (captured at edge %0d) waited, no result %0d cycles after capture", cycle, table_name(table_index), read_edge, port, pending_tag[index], pending_capture[index], cycle - pending_capture[index]);
                    count_error;
                end
            end

            // Credits follow the reads
            for (port = 0; port < 2; port = port + 1) begin
                source = 2 * table_index + port;
                if (credit_history[source][3]) begin
                    credits_through_read[source] = credits_through_read[source] + 1;
                end
                if (credits_through_read[source] > reads_through[source]) begin
                    $display("ERROR [%0d] %0s port %0d credit pulse after edge %0d before its lookup was read", cycle, table_name(table_index), port, read_edge);
                    count_error;
                    credits_through_read[source] = reads_through[source];
                end
                if (credits_seen[source] < reads_through[source]) begin
                    $display("ERROR [%0d] %0s port %0d lookup read at edge %0d has no credit pulse 3 cycles later", cycle, table_name(table_index), port, read_edge);
                    count_error;
                    credits_seen[source] = reads_through[source];
                end
                if (pending_count[source] > 0 && cycle - pending_capture[source * 32 + pending_head[source]] > LOOKUP_TIMEOUT) begin
                    $display("ERROR [%0d] %0s port %0d tag %0d not answered %0d cycles after capture", cycle, table_name(table_index), port, pending_tag[source * 32 + pending_head[source]], LOOKUP_TIMEOUT);
                    count_error;
                    pending_count[source] = 0;
                end
            end

            // An update takes at most its own macro accesses from the lookups
            if (window_valid[table_index] && window_answered[table_index] && read_edge == window_answer[table_index]) begin
                if (window_stolen[table_index] > (window_clear[table_index] ? CLEAR_WORDS : 1 + window_done[table_index])) begin
                    $display("ERROR [%0d] %0s op %0d kept waiting lookups from the bank for %0d cycles", cycle, table_name(table_index), window_op[table_index], window_stolen[table_index]);
                    count_error;
                end
            end
        end
    endtask

    // Check the outputs of one table
    task monitor_table(input table_index);
        integer port;
        integer source;
        begin
            sample_table(table_index);
            for (port = 0; port < 2; port = port + 1) begin
                source = 2 * table_index + port;
                credit_history[source] = {credit_history[source][14:0], lk_credit[source]};
                if (lk_credit[source]) begin
                    credits_seen[source] = credits_seen[source] + 1;
                    credits[source] = credits[source] + 1;
                    if (credits[source] > QUEUE_DEPTH) begin
                        $display("ERROR [%0d] %0s port %0d credit pulse beyond the %0d credits of the queue", cycle, table_name(table_index), port, QUEUE_DEPTH);
                        count_error;
                        credits[source] = QUEUE_DEPTH;
                    end
                end
            end
            if (seen_upd_valid) begin
                check_answer(table_index);
            end else if (rmw_busy[table_index] && !window_timeout[table_index] && cycle - window_capture[table_index] > (window_clear[table_index] ? CLEAR_BOUND : RMW_BOUND)) begin
                $display("ERROR [%0d] %0s op %0d captured at edge %0d not answered", cycle, table_name(table_index), window_op[table_index], window_capture[table_index]);
                count_error;
                window_timeout[table_index] = 1'b1;
            end
            process_lookups(table_index);
        end
    endtask

    // Start a read-modify-write at the pins
    task issue_rmw(input table_index);
        reg [255:0] words;
        reg [58:0]  decoded;
        reg [58:0]  target;
        reg         condition;
        integer slot;
        integer index;
        begin
            upd_valid[table_index] = 1'b1;
            upd_op[table_index] = request_op[table_index];
            upd_bucket[table_index] = request_bucket[table_index];
            upd_slot[table_index] = request_slot[table_index];
            upd_key[table_index] = request_key[table_index];
            upd_data[table_index] = request_data[table_index];
            upd_inject[table_index] = request_inject[table_index];
            rmw_pending[table_index] = 1'b0;
            rmw_busy[table_index] = 1'b1;

            window_valid[table_index] = 1'b1;
            window_clear[table_index] = request_op[table_index] == 2'd3;
            window_op[table_index] = request_op[table_index];
            window_bucket[table_index] = request_bucket[table_index];
            window_slot[table_index] = request_slot[table_index];
            window_capture[table_index] = cycle + 1;
            window_answered[table_index] = 1'b0;
            window_timeout[table_index] = 1'b0;
            window_old_last[table_index] = -1;
            window_new_first[table_index] = 32'h7FFFFFFF;
            window_stolen[table_index] = 0;
            window_old_unknown[table_index] = !memory_known[table_index];

            if (request_op[table_index] == 2'd3) begin
                for (index = 0; index < 1024; index = index + 1) begin
                    snapshot[{table_index, index[9:0]}] = memory[{table_index, index[9:0]}];
                end
                window_done[table_index] = 1'b1;
            end else begin
                words = bucket_words(table_index, request_bucket[table_index]);
                expected_found[table_index] = 1'b0;
                expected_free[table_index] = 1'b0;
                expected_corrected[table_index] = 1'b0;
                expected_found_slot[table_index] = 2'd0;
                expected_free_slot[table_index] = 2'd0;
                for (slot = 3; slot >= 0; slot = slot - 1) begin
                    decoded = decode(words[64 * slot +: 64]);
                    if (decoded[58:57] == 2'd1) begin
                        expected_corrected[table_index] = 1'b1;
                    end
                    if (decoded[58:57] == 2'd2 || !decoded[56]) begin
                        expected_free[table_index] = 1'b1;
                        expected_free_slot[table_index] = slot;
                    end
                    if (decoded[58:57] != 2'd2 && decoded[56] && entry_key(table_index, decoded[56:0]) == request_key[table_index]) begin
                        expected_found[table_index] = 1'b1;
                        expected_found_slot[table_index] = slot;
                    end
                end
                target = decode(words[64 * request_slot[table_index] +: 64]);
                expected_data_error[table_index] = target[58:57] == 2'd2;
                expected_data[table_index] = target[56:0];
                if (request_op[table_index] == 2'd1) begin
                    condition = target[58:57] == 2'd2 || !target[56];
                end else if (request_op[table_index] == 2'd2) begin
                    condition = target[58:57] != 2'd2 && target[56] && entry_key(table_index, target[56:0]) == request_key[table_index];
                end else begin
                    condition = 1'b0;
                end
                window_done[table_index] = condition;
                window_old[table_index] = words[64 * request_slot[table_index] +: 64];
                window_new[table_index] = condition ? encode(request_data[table_index]) ^ inject_mask(request_inject[table_index]) : window_old[table_index];
            end
        end
    endtask

    // Pick a key for generated traffic, mostly one that is present
    task pick_lookup(input table_index, output [7:0] bucket, output [31:0] key);
        reg [58:0] decoded;
        reg [1:0]  slot;
        begin
            bucket = random_word(0);
            slot = random_word(0);
            decoded = decode(memory[word_index(table_index, bucket, slot)]);
            if (random_below(4) != 0 && decoded[56]) begin
                key = entry_key(table_index, decoded[56:0]);
            end else begin
                key = random_key(table_index);
            end
        end
    endtask

    // Send one lookup at the pins
    task send_lookup(input integer source, input [7:0] bucket, input [31:0] key);
        integer index;
        begin
            if (source >= 2) begin
                key = {8'h00, key[23:0]};
            end
            lk_valid[source] = 1'b1;
            lk_bucket[source] = bucket;
            lk_key[source] = key;
            lk_tag[source] = tag_next[source];
            index = source * 32 + (pending_head[source] + pending_count[source]) % 32;
            pending_bucket[index] = bucket;
            pending_key[index] = key;
            pending_tag[index] = tag_next[source];
            pending_capture[index] = cycle + 1;
            pending_count[source] = pending_count[source] + 1;
            tag_next[source] = (tag_next[source] + 1) % 16;
            credits[source] = credits[source] - 1;
        end
    endtask

    // Drive the inputs for the next edge
    task drive_inputs;
        integer source;
        integer t;
        reg [7:0]  bucket;
        reg [31:0] key;
        reg [31:0] value;
        begin
            for (source = 0; source < 4; source = source + 1) begin
                lk_valid[source] = 1'b0;
                lk_bucket[source] = random_word(0);
                lk_key[source] = random_word(0);
                lk_tag[source] = random_word(0);
                if (rst_n && cycle >= send_from && credits[source] > 0) begin
                    if (queued_count[source] > 0) begin
                        send_lookup(source, queued_bucket[source * 64 + queued_head[source]], queued_key[source * 64 + queued_head[source]]);
                        queued_head[source] = (queued_head[source] + 1) % 64;
                        queued_count[source] = queued_count[source] - 1;
                    end else if (generate_rate[source] > 0 && random_below(256) < generate_rate[source]) begin
                        pick_lookup(source / 2, bucket, key);
                        send_lookup(source, bucket, key);
                    end
                end
            end
            for (t = 0; t < 2; t = t + 1) begin
                upd_valid[t] = 1'b0;
                if (rst_n && cycle >= send_from && !rmw_busy[t] && cycle >= rmw_next_ok[t]) begin
                    if (!rmw_pending[t] && rmw_generate[t]) begin
                        pick_lookup(t, bucket, key);
                        value = random_value(t);
                        request_op[t] = random_below(3);
                        request_bucket[t] = bucket;
                        request_slot[t] = random_word(0);
                        request_key[t] = key;
                        request_data[t] = make_entry(t, random_below(8) != 0, key, value);
                        request_inject[t] = 14'd0;
                        rmw_pending[t] = 1'b1;
                    end
                    if (rmw_pending[t]) begin
                        issue_rmw(t);
                    end
                end
            end
        end
    endtask

    // Monitor and driver, both on the falling edge
    always @(negedge clk) begin
        if (cycle >= judge_from) begin
            monitor_table(0);
            monitor_table(1);
            if (measure_on) begin
                measure_cycles = measure_cycles + 1;
            end
        end

        if (reset_hold > 0) begin
            if (rst_n) begin
                reset_model;
                judge_from = cycle + 5;
                $display("[%0d] reset asserted for %0d cycles", cycle, reset_hold);
            end
            rst_n = 1'b0;
            reset_hold = reset_hold - 1;
            send_from = 32'h7FFFFFFF;
        end else if (!rst_n) begin
            rst_n = 1'b1;
            send_from = cycle + 1;
        end

        drive_inputs;

        if (cycle > watchdog_cycles) begin
            $display("[%0d] watchdog expired", cycle);
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    // Sequence tasks
    task wait_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task reset_partition(input integer length);
        begin
            @(posedge clk);
            reset_hold = length;
            while (reset_hold > 0 || !rst_n) begin
                @(posedge clk);
            end
        end
    endtask

    task lookup(input table_index, input port, input [7:0] bucket, input [31:0] key);
        integer source;
        integer index;
        begin
            source = 2 * table_index + port;
            while (queued_count[source] >= 64) begin
                @(posedge clk);
            end
            index = source * 64 + (queued_head[source] + queued_count[source]) % 64;
            queued_bucket[index] = bucket;
            queued_key[index] = key;
            queued_count[source] = queued_count[source] + 1;
        end
    endtask

    task rmw_start(input table_index, input [1:0] op, input [7:0] bucket, input [1:0] slot, input [31:0] key, input [56:0] data, input [13:0] inject);
        begin
            while (rmw_pending[table_index] || rmw_busy[table_index]) begin
                @(posedge clk);
            end
            request_op[table_index] = op;
            request_bucket[table_index] = bucket;
            request_slot[table_index] = slot;
            request_key[table_index] = table_index ? {8'h00, key[23:0]} : key;
            request_data[table_index] = data;
            request_inject[table_index] = inject;
            rmw_pending[table_index] = 1'b1;
        end
    endtask

    task rmw_wait(input table_index);
        begin
            @(posedge clk);
            while (rmw_pending[table_index] || rmw_busy[table_index]) begin
                @(posedge clk);
            end
        end
    endtask

    task rmw(input table_index, input [1:0] op, input [7:0] bucket, input [1:0] slot, input [31:0] key, input [56:0] data, input [13:0] inject);
        begin
            rmw_start(table_index, op, bucket, slot, key, data, inject);
            rmw_wait(table_index);
        end
    endtask

    task write_entry(input table_index, input [7:0] bucket, input [1:0] slot, input [31:0] key, input [31:0] value, input [13:0] inject);
        begin
            rmw(table_index, 2'd1, bucket, slot, key, make_entry(table_index, 1'b1, key, value), inject);
        end
    endtask

    task find(input table_index, input [7:0] bucket, input [1:0] slot, input [31:0] key);
        begin
            rmw(table_index, 2'd0, bucket, slot, key, 57'd0, 14'd0);
        end
    endtask

    task expect_done(input table_index, input value);
        begin
            if (last_done[table_index] !== value) begin
                $display("ERROR [%0d] %0s last update done %b, the sequence expects %b", cycle, table_name(table_index), last_done[table_index], value);
                count_error;
            end
        end
    endtask

    task clear_tables;
        begin
            rmw_start(0, 2'd3, 8'd0, 2'd0, 32'd0, 57'd0, 14'd0);
            rmw_start(1, 2'd3, 8'd0, 2'd0, 32'd0, 57'd0, 14'd0);
            rmw_wait(0);
            rmw_wait(1);
        end
    endtask

    // Wait until every lookup and update has been answered
    task drain;
        integer limit;
        integer s;
        begin
            limit = cycle + 2000;
            while ((queued_count[0] + queued_count[1] + queued_count[2] + queued_count[3] + pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3]) != 0
                   || rmw_pending != 2'b00 || rmw_busy != 2'b00) begin
                if (cycle > limit) begin
                    $display("ERROR [%0d] traffic did not drain", cycle);
                    count_error;
                    reset_model;
                end
                @(posedge clk);
            end
            wait_cycles(4);
            for (s = 0; s < 4; s = s + 1) begin
                if (credits[s] != QUEUE_DEPTH) begin
                    $display("ERROR [%0d] %0s port %0d holds %0d credits after draining, expected %0d", cycle, table_name(s / 2), s % 2, credits[s], QUEUE_DEPTH);
                    count_error;
                end
            end
        end
    endtask

    task stop_traffic;
        integer s;
        begin
            for (s = 0; s < 4; s = s + 1) begin
                generate_rate[s] = 0;
            end
            rmw_generate = 2'b00;
        end
    endtask

    task start_run;
        begin
            while (reset_hold > 0 || !rst_n) begin
                @(posedge clk);
            end
            $display("[%0d] clearing both tables", cycle);
            clear_tables;
        end
    endtask

    // Check the code against vectors of the reference model
    task check_code;
        reg [120:0] vector;
        reg [56:0]  data;
        reg [63:0]  word;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                case (index)
                    0: vector = {57'h000000000000000, 64'h0000000000000000};
                    1: vector = {57'h1ffffffffffffff, 64'hffffffffffffffff};
                    2: vector = {57'h000000000000001, 64'h0e00000000000001};
                    3: vector = {57'h100000000000000, 64'hff00000000000000};
                    4: vector = {57'h123456789abcdef, 64'h7323456789abcdef};
                    5: vector = {57'h0f0f0f0f0f0f0f0, 64'h3cf0f0f0f0f0f0f0};
                    6: vector = {57'h1c0ffee12345678, 64'h75c0ffee12345678};
                    default: vector = {57'h0aaaaaaaaaaaaaa, 64'haaaaaaaaaaaaaaaa};
                endcase
                data = vector[120:64];
                word = vector[63:0];
                if (encode(data) !== word || decode(word) !== {2'd0, data}) begin
                    $display("ERROR bench code: data %015h gives %016h, the reference model %016h", data, encode(data), word);
                    count_error;
                end
            end
        end
    endtask

    // Keys and values of the directed sequences
    reg [31:0] key_list [0:63];
    reg [31:0] value_list [0:63];

    // Fill a share of both tables through write if free
    task fill_tables(input integer percent);
        reg [31:0] key;
        integer bucket;
        integer slot;
        integer t;
        begin
            for (bucket = 0; bucket < 256; bucket = bucket + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    for (t = 0; t < 2; t = t + 1) begin
                        if (random_below(100) < percent) begin
                            key = random_key(t);
                            rmw_start(t, 2'd1, bucket, slot, key, make_entry(t, 1'b1, key, random_value(t)), 14'd0);
                        end
                    end
                end
            end
            rmw_wait(0);
            rmw_wait(1);
        end
    endtask

    task test_lookup;
        integer t;
        integer p;
        integer n;
        integer slot;
        integer base;
        begin
            start_run;

            // Fill a few buckets
            for (t = 0; t < 2; t = t + 1) begin
                $display("[%0d] %0s: writing entries", cycle, table_name(t));
                base = 16 * t;
                for (n = 0; n < 16; n = n + 1) begin
                    key_list[base + n] = random_key(t);
                    value_list[base + n] = random_value(t);
                end
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    write_entry(t, 8'h10, slot, key_list[base + slot], value_list[base + slot], 14'd0);
                    expect_done(t, 1'b1);
                end
                write_entry(t, 8'h20, 1, key_list[base + 4], value_list[base + 4], 14'd0);
                write_entry(t, 8'h20, 3, key_list[base + 4], value_list[base + 5], 14'd0);
                write_entry(t, 8'h20, 0, key_list[base + 6], value_list[base + 6], 14'd0);
                write_entry(t, 8'h00, 0, key_list[base + 7], value_list[base + 7], 14'd0);
                write_entry(t, 8'hFF, 3, key_list[base + 8], value_list[base + 8], 14'd0);
                value_list[base + 2] = random_value(t);
                rmw(t, 2'd2, 8'h10, 2, key_list[base + 2], make_entry(t, 1'b1, key_list[base + 2], value_list[base + 2]), 14'd0);
                expect_done(t, 1'b1);
            end

            // One key in every slot, removed from the lowest slot up
            for (t = 0; t < 2; t = t + 1) begin
                $display("[%0d] %0s: one key in several slots", cycle, table_name(t));
                base = 16 * t;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    write_entry(t, 8'h21, slot, key_list[base + 9], random_value(t), 14'd0);
                end
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    lookup(t, slot % 2, 8'h21, key_list[base + 9]);
                    drain;
                    rmw(t, 2'd2, 8'h21, slot, key_list[base + 9], make_entry(t, 1'b0, key_list[base + 9], 32'd0), 14'd0);
                    expect_done(t, 1'b1);
                end
                for (slot = 3; slot >= 0; slot = slot - 1) begin
                    write_entry(t, 8'h21, slot, key_list[base + 9], random_value(t), 14'd0);
                    lookup(t, slot % 2, 8'h21, key_list[base + 9]);
                    drain;
                end
            end

            // Isolated lookups
            for (t = 0; t < 2; t = t + 1) begin
                base = 16 * t;
                for (p = 0; p < 2; p = p + 1) begin
                    $display("[%0d] %0s port %0d: isolated hits and misses", cycle, table_name(t), p);
                    for (slot = 0; slot < 4; slot = slot + 1) begin
                        lookup(t, p, 8'h10, key_list[base + slot]);
                        wait_cycles(7);
                    end
                    lookup(t, p, 8'h20, key_list[base + 4]);
                    wait_cycles(7);
                    lookup(t, p, 8'h20, key_list[base + 6]);
                    wait_cycles(7);
                    lookup(t, p, 8'h00, key_list[base + 7]);
                    wait_cycles(7);
                    lookup(t, p, 8'hFF, key_list[base + 8]);
                    wait_cycles(7);
                    lookup(t, p, 8'h10, random_key(t));
                    wait_cycles(7);
                    lookup(t, p, 8'h11, key_list[base]);
                    wait_cycles(7);
                    lookup(t, p, 8'h40, random_key(t));
                    wait_cycles(7);
                end
            end
            drain;

            // Both tables in the same cycle
            $display("[%0d] both tables in the same cycle", cycle);
            for (n = 0; n < 8; n = n + 1) begin
                lookup(0, n % 2, 8'h10, key_list[n % 4]);
                lookup(1, 1 - n % 2, 8'h10, key_list[16 + n % 4]);
                wait_cycles(6);
            end
            drain;

            // Both ports of one table in the same cycle
            $display("[%0d] both ports in the same cycle", cycle);
            for (n = 0; n < 16; n = n + 1) begin
                t = n % 2;
                lookup(t, 0, 8'h10, key_list[16 * t + n % 4]);
                lookup(t, 1, 8'h20, key_list[16 * t + 4]);
                wait_cycles(6);
            end
            drain;

            // One port every cycle, every lookup bypasses its queue
            for (t = 0; t < 2; t = t + 1) begin
                for (p = 0; p < 2; p = p + 1) begin
                    $display("[%0d] %0s port %0d: one lookup per cycle", cycle, table_name(t), p);
                    for (n = 0; n < 40; n = n + 1) begin
                        lookup(t, p, n % 3 == 2 ? 8'h20 : 8'h10, key_list[16 * t + n % 5]);
                    end
                    drain;
                end
            end

            // Both ports every cycle fill the queues
            for (t = 0; t < 2; t = t + 1) begin
                $display("[%0d] %0s: both ports every cycle", cycle, table_name(t));
                for (n = 0; n < 48; n = n + 1) begin
                    lookup(t, 0, 8'h10, key_list[16 * t + n % 4]);
                    lookup(t, 1, n % 2 ? 8'h20 : 8'hFF, key_list[16 * t + 4 + 4 * (n % 2)]);
                end
                drain;
            end

            // Both tables and all ports at once
            $display("[%0d] all four sources every cycle", cycle);
            for (n = 0; n < 48; n = n + 1) begin
                for (t = 0; t < 2; t = t + 1) begin
                    lookup(t, 0, 8'h10, key_list[16 * t + n % 4]);
                    lookup(t, 1, n % 3 == 0 ? 8'h20 : 8'h10, n % 3 == 0 ? key_list[16 * t + 4] : random_key(t));
                end
            end
            drain;

            // Random traffic on a partly filled table
            $display("[%0d] filling a quarter of both tables", cycle);
            fill_tables(25);
            $display("[%0d] random traffic at random rates", cycle);
            for (n = 0; n < 8; n = n + 1) begin
                for (p = 0; p < 4; p = p + 1) begin
                    generate_rate[p] = random_below(257);
                end
                wait_cycles(300);
            end
            stop_traffic;
            drain;
        end
    endtask

    task test_rmw;
        integer t;
        integer n;
        integer slot;
        integer base;
        reg [7:0] bucket;
        begin
            start_run;

            for (t = 0; t < 2; t = t + 1) begin
                $display("[%0d] %0s: find, write if free, write if match", cycle, table_name(t));
                base = 16 * t;
                bucket = 8'h30;
                for (n = 0; n < 16; n = n + 1) begin
                    key_list[base + n] = random_key(t);
                    value_list[base + n] = random_value(t);
                end

                // Empty bucket
                find(t, bucket, 0, key_list[base]);
                if (last_found[t] !== 1'b0 || last_free[t] !== 1'b1 || last_free_slot[t] !== 2'd0) begin
                    $display("ERROR [%0d] %0s find in an empty bucket: found %b free %b/%0d", cycle, table_name(t), last_found[t], last_free[t], last_free_slot[t]);
                    count_error;
                end

                // Write if free
                write_entry(t, bucket, 2, key_list[base], value_list[base], 14'd0);
                expect_done(t, 1'b1);
                find(t, bucket, 2, key_list[base]);
                write_entry(t, bucket, 2, key_list[base + 1], value_list[base + 1], 14'd0);
                expect_done(t, 1'b0);
                lookup(t, 0, bucket, key_list[base]);
                lookup(t, 1, bucket, key_list[base + 1]);
                write_entry(t, bucket, 0, key_list[base + 2], value_list[base + 2], 14'd0);
                write_entry(t, bucket, 1, key_list[base + 3], value_list[base + 3], 14'd0);
                write_entry(t, bucket, 3, key_list[base + 4], value_list[base + 4], 14'd0);
                expect_done(t, 1'b1);
                find(t, bucket, 1, key_list[base + 3]);
                if (last_free[t] !== 1'b0) begin
                    $display("ERROR [%0d] %0s find in a full bucket reports a free slot", cycle, table_name(t));
                    count_error;
                end

                // Write if match
                value_list[base + 3] = random_value(t);
                rmw(t, 2'd2, bucket, 1, key_list[base + 3], make_entry(t, 1'b1, key_list[base + 3], value_list[base + 3]), 14'd0);
                expect_done(t, 1'b1);
                rmw(t, 2'd2, bucket, 1, key_list[base + 2], make_entry(t, 1'b1, key_list[base + 2], random_value(t)), 14'd0);
                expect_done(t, 1'b0);
                rmw(t, 2'd2, bucket + 1, 0, 32'd0, make_entry(t, 1'b1, 32'd0, random_value(t)), 14'd0);
                expect_done(t, 1'b0);
                rmw(t, 2'd2, bucket, 3, key_list[base + 4], make_entry(t, 1'b0, key_list[base + 4], 32'd0), 14'd0);
                expect_done(t, 1'b1);
                find(t, bucket, 3, key_list[base + 4]);
                if (last_found[t] !== 1'b0 || last_free[t] !== 1'b1 || last_free_slot[t] !== 2'd3) begin
                    $display("ERROR [%0d] %0s find after a delete: found %b free %b/%0d", cycle, table_name(t), last_found[t], last_free[t], last_free_slot[t]);
                    count_error;
                end
                write_entry(t, bucket, 3, key_list[base + 5], value_list[base + 5], 14'd0);
                expect_done(t, 1'b1);

                // Data of every slot
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    find(t, bucket, slot, key_list[base + 5]);
                    lookup(t, slot % 2, bucket, key_list[base + slot]);
                end
                drain;
            end

            // Lookups of one bucket around an update of it
            $display("[%0d] lookups around updates of the same bucket", cycle);
            for (n = 0; n < 36; n = n + 1) begin
                t = n % 2;
                bucket = 8'h80 + n;
                key_list[0] = random_key(t);
                key_list[1] = random_key(t);
                value_list[0] = random_value(t);
                write_entry(t, bucket, 1, key_list[0], value_list[0], 14'd0);
                drain;
                for (slot = 0; slot < 12; slot = slot + 1) begin
                    lookup(t, 0, bucket, key_list[0]);
                    lookup(t, 1, bucket, slot % 2 ? key_list[1] : key_list[0]);
                end
                wait_cycles(2 + n % 7);
                case ((n / 2) % 3)
                    0: rmw(t, 2'd2, bucket, 1, key_list[0], make_entry(t, 1'b1, key_list[0], random_value(t)), 14'd0);
                    1: rmw(t, 2'd2, bucket, 1, key_list[0], make_entry(t, 1'b0, key_list[0], 32'd0), 14'd0);
                    default: rmw(t, 2'd1, bucket, 0, key_list[1], make_entry(t, 1'b1, key_list[1], random_value(t)), 14'd0);
                endcase
                expect_done(t, 1'b1);
                drain;
            end

            // Random updates on both tables with lookups
            $display("[%0d] random updates on both tables under lookups", cycle);
            fill_tables(40);
            rmw_generate = 2'b11;
            for (n = 0; n < 4; n = n + 1) begin
                generate_rate[n] = 128;
            end
            wait_cycles(3000);
            stop_traffic;
            drain;

            // Clear of full tables under lookups
            $display("[%0d] filling both tables", cycle);
            fill_tables(100);
            $display("[%0d] clear of both tables under lookups", cycle);
            for (n = 0; n < 4; n = n + 1) begin
                generate_rate[n] = 200;
            end
            wait_cycles(50);
            clear_tables;
            wait_cycles(50);
            stop_traffic;
            drain;
            $display("[%0d] lookups of every former entry after the clear", cycle);
            for (n = 0; n < 2048; n = n + 1) begin
                t = n / 1024;
                bucket = n / 4;
                lookup(t, n % 2, bucket, entry_key(t, snapshot[n]));
            end
            drain;
            $display("[%0d] lookups and finds after the clear", cycle);
            for (n = 0; n < 32; n = n + 1) begin
                lookup(n % 2, (n / 2) % 2, random_word(0), random_key(n % 2));
                find(n % 2, random_word(0), random_word(0), random_key(n % 2));
                if (last_found[n % 2] !== 1'b0 || last_free[n % 2] !== 1'b1 || last_free_slot[n % 2] !== 2'd0) begin
                    $display("ERROR [%0d] %0s find after a clear: found %b free %b/%0d", cycle, table_name(n % 2), last_found[n % 2], last_free[n % 2], last_free_slot[n % 2]);
                    count_error;
                end
            end
            drain;
        end
    endtask

    task test_ecc;
        integer t;
        integer n;
        integer position;
        integer second;
        integer bad_slot;
        reg [11:0] pair;
        reg [7:0] bucket;
        reg [13:0] inject;
        begin
            start_run;

            for (t = 0; t < 2; t = t + 1) begin
                $display("[%0d] %0s: single-bit errors", cycle, table_name(t));
                for (n = 0; n < 10; n = n + 1) begin
                    case (n)
                        0: position = 0;
                        1: position = t ? 31 : 23;
                        2: position = t ? 32 : 24;
                        3: position = 40;
                        4: position = 55;
                        5: position = 56;
                        6: position = 57;
                        7: position = 60;
                        8: position = 63;
                        default: position = 13;
                    endcase
                    bucket = 8'h40 + n;
                    key_list[n] = random_key(t);
                    value_list[n] = random_value(t);
                    key_list[16 + n] = random_key(t);
                    inject = n % 2 ? {position[5:0], 1'b1, 7'd0} : {7'd0, position[5:0], 1'b1};
                    write_entry(t, bucket, n % 4, key_list[n], value_list[n], inject);
                    expect_done(t, 1'b1);
                    write_entry(t, bucket, (n + 2) % 4, key_list[16 + n], random_value(t), 14'd0);
                    lookup(t, 0, bucket, key_list[n]);
                    lookup(t, 1, bucket, key_list[16 + n]);
                    find(t, bucket, n % 4, key_list[n]);
                    drain;
                end

                // Single-bit errors in empty slots
                key_list[0] = random_key(t);
                rmw(t, 2'd1, 8'h50, 0, key_list[0], make_entry(t, 1'b0, key_list[0], random_value(t)), {7'd0, 6'd5, 1'b1});
                rmw(t, 2'd1, 8'h51, 1, key_list[0], make_entry(t, 1'b0, key_list[0], random_value(t)), {7'd0, 6'd56, 1'b1});
                lookup(t, 0, 8'h50, key_list[0]);
                lookup(t, 1, 8'h51, key_list[0]);
                find(t, 8'h51, 1, key_list[0]);
                write_entry(t, 8'h51, 1, key_list[0], random_value(t), 14'd0);
                expect_done(t, 1'b1);
                lookup(t, 0, 8'h51, key_list[0]);
                drain;

                $display("[%0d] %0s: double-bit errors", cycle, table_name(t));
                for (n = 0; n < 8; n = n + 1) begin
                    case (n)
                        0: pair = {6'd3, 6'd17};
                        1: pair = {6'd10, 6'd60};
                        2: pair = {6'd57, 6'd63};
                        3: pair = {6'd56, 6'd40};
                        4: pair = {6'd0, 6'd56};
                        5: pair = {6'd58, 6'd23};
                        6: pair = {6'd30, 6'd31};
                        default: pair = {6'd61, 6'd62};
                    endcase
                    position = pair[11:6];
                    second = pair[5:0];
                    bucket = 8'h60 + n;
                    bad_slot = 1 + n % 3;
                    key_list[0] = random_key(t);
                    key_list[1] = random_key(t);
                    key_list[2] = random_key(t);
                    write_entry(t, bucket, 0, key_list[0], random_value(t), 14'd0);
                    write_entry(t, bucket, bad_slot, key_list[1], random_value(t), {second[5:0], 1'b1, position[5:0], 1'b1});
                    expect_done(t, 1'b1);
                    lookup(t, 0, bucket, key_list[0]);
                    lookup(t, 1, bucket, key_list[1]);
                    find(t, bucket, bad_slot, key_list[1]);
                    rmw(t, 2'd2, bucket, bad_slot, key_list[1], make_entry(t, 1'b1, key_list[1], random_value(t)), 14'd0);
                    expect_done(t, 1'b0);
                    write_entry(t, bucket, bad_slot, key_list[2], random_value(t), 14'd0);
                    expect_done(t, 1'b1);
                    lookup(t, 0, bucket, key_list[2]);
                    lookup(t, 1, bucket, key_list[1]);
                    drain;
                end

                // Two uncorrectable slots
                key_list[0] = random_key(t);
                write_entry(t, 8'h70, 3, random_key(t), random_value(t), {7'd9, 7'd3});
                write_entry(t, 8'h70, 1, random_key(t), random_value(t), {7'd127, 7'd125});
                write_entry(t, 8'h70, 2, key_list[0], random_value(t), 14'd0);
                lookup(t, 0, 8'h70, key_list[0]);
                lookup(t, 1, 8'h70, random_key(t));

                // A full bucket with one uncorrectable slot, in the last bucket
                for (n = 0; n < 4; n = n + 1) begin
                    key_list[n] = random_key(t);
                    write_entry(t, 8'hFF, n, key_list[n], random_value(t), n == 2 ? {7'd21, 7'd7} : 14'd0);
                end
                find(t, 8'hFF, 2, key_list[2]);
                if (last_free[t] !== 1'b1 || last_free_slot[t] !== 2'd2) begin
                    $display("ERROR [%0d] %0s uncorrectable slot not reported free: free %b/%0d", cycle, table_name(t), last_free[t], last_free_slot[t]);
                    count_error;
                end
                write_entry(t, 8'hFF, 2, key_list[2], random_value(t), 14'd0);
                expect_done(t, 1'b1);
                lookup(t, 0, 8'hFF, key_list[2]);

                // Rewrite of a corrected slot removes the error
                key_list[4] = random_key(t);
                write_entry(t, 8'h72, 0, key_list[4], random_value(t), {7'd0, 6'd12, 1'b1});
                rmw(t, 2'd2, 8'h72, 0, key_list[4], make_entry(t, 1'b1, key_list[4], random_value(t)), 14'd0);
                expect_done(t, 1'b1);
                lookup(t, 1, 8'h72, key_list[4]);
                find(t, 8'h72, 0, key_list[4]);
                drain;
            end

            // Random errors under traffic
            $display("[%0d] random single and double errors under traffic", cycle);
            for (n = 0; n < 200; n = n + 1) begin
                t = n % 2;
                position = random_below(64);
                second = random_below(64);
                inject = {second[5:0], random_below(3) == 0 && second != position, position[5:0], 1'b1};
                bucket = random_word(0);
                key_list[0] = random_key(t);
                rmw_start(t, 2'd1, bucket, random_word(0), key_list[0], make_entry(t, 1'b1, key_list[0], random_value(t)), inject);
                generate_rate[2 * t + random_below(2)] = 128;
            end
            wait_cycles(500);
            stop_traffic;
            drain;
        end
    endtask

    task test_workload;
        integer start_ns;
        integer end_ns;
        integer n;
        integer tx_rate;
        integer rx_rate;
        begin
            start_run;
            $display("[%0d] filling three quarters of both tables", cycle);
            fill_tables(75);
            $display("[%0d] one lookup per cycle on every port", cycle);
            for (n = 0; n < 4; n = n + 1) begin
                generate_rate[n] = 256;
            end
            wait_cycles(20);
            measure_cycles = 0;
            measure_results[0] = 0;
            measure_results[1] = 0;
            measure_on = 1;
            start_ns = $time;
            for (n = 0; n < 8; n = n + 1) begin
                wait_cycles(500);
                $display("[%0d] %0d cycles: tx %0d results, rx %0d results", cycle, measure_cycles, measure_results[0], measure_results[1]);
            end
            measure_on = 0;
            end_ns = $time;
            stop_traffic;
            drain;
            tx_rate = measure_results[0] * 1000 / measure_cycles;
            rx_rate = measure_results[1] * 1000 / measure_cycles;
            $display("[%0d] results per cycle: tx %0d.%03d, rx %0d.%03d", cycle, tx_rate / 1000, tx_rate % 1000, rx_rate / 1000, rx_rate % 1000);
            $display("FIGURE cycles %0d", measure_cycles);
            $display("FIGURE workload_start_ns %0d", start_ns);
            $display("FIGURE workload_end_ns %0d", end_ns);
        end
    endtask

    // Make sure slot 0 of a bucket holds a key, and return it
    task plant_key(input table_index, input [7:0] bucket, output [31:0] key);
        reg [58:0] decoded;
        begin
            decoded = decode(memory[word_index(table_index, bucket, 2'd0)]);
            if (decoded[58:57] != 2'd2 && decoded[56]) begin
                key = entry_key(table_index, decoded[56:0]);
            end else begin
                key = random_key(table_index);
                write_entry(table_index, bucket, 2'd0, key, random_value(table_index), 14'd0);
                expect_done(table_index, 1'b1);
            end
        end
    endtask

    task test_reset;
        integer n;
        integer length;
        integer t;
        begin
            start_run;
            fill_tables(30);
            plant_key(0, 8'd7, key_list[0]);
            plant_key(1, 8'd7, key_list[1]);

            for (n = 0; n < 5; n = n + 1) begin
                $display("[%0d] traffic before reset %0d", cycle, n);
                for (t = 0; t < 4; t = t + 1) begin
                    generate_rate[t] = n == 0 ? 256 : random_below(257);
                end
                rmw_generate = 2'b11;
                wait_cycles(n == 0 ? 300 : 20 + random_below(200));
                length = n == 0 ? 12 : 8;
                reset_partition(length);
                $display("[%0d] reset of %0d cycles released, clearing with lookups", cycle, length);

                // Clear and lookups in the first cycle after reset
                rmw_start(0, 2'd3, 8'd0, 2'd0, 32'd0, 57'd0, 14'd0);
                rmw_start(1, 2'd3, 8'd0, 2'd0, 32'd0, 57'd0, 14'd0);
                for (t = 0; t < 4; t = t + 1) begin
                    lookup(t / 2, t % 2, 8'd7, key_list[t / 2]);
                end
                rmw_wait(0);
                rmw_wait(1);

                // Lookups right after the clear
                for (t = 0; t < 4; t = t + 1) begin
                    lookup(t / 2, t % 2, 8'd7, key_list[t / 2]);
                end
                drain;

                $display("[%0d] refilling and checking traffic after reset %0d", cycle, n);
                fill_tables(n == 0 ? 30 : 5);
                plant_key(0, 8'd7, key_list[0]);
                plant_key(1, 8'd7, key_list[1]);
                for (t = 0; t < 4; t = t + 1) begin
                    generate_rate[t] = 160;
                end
                wait_cycles(200);
                stop_traffic;
                drain;
            end
        end
    endtask

    // Main sequence
    initial begin
        cycle = 0;
        error_count = 0;
        random_state = 32'h2545F491;
        seed = 1;
        rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 2'b00;
        lk_valid = 4'd0;
        upd_valid = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            lk_bucket[i] = 8'd0;
            lk_key[i] = 32'd0;
            lk_tag[i] = 4'd0;
            tag_next[i] = 0;
            queued_head[i] = 0;
            pending_head[i] = 0;
        end
        for (i = 0; i < 2; i = i + 1) begin
            upd_op[i] = 2'd0;
            upd_bucket[i] = 8'd0;
            upd_slot[i] = 2'd0;
            upd_key[i] = 32'd0;
            upd_data[i] = 57'd0;
            upd_inject[i] = 14'd0;
            last_done[i] = 1'b0;
            total_results[i] = 0;
            total_hits[i] = 0;
            total_corrected[i] = 0;
            total_errors[i] = 0;
            total_either[i] = 0;
            total_answers[i] = 0;
            total_done[i] = 0;
            measure_results[i] = 0;
        end
        for (i = 0; i < 2048; i = i + 1) begin
            memory[i] = 64'd0;
            snapshot[i] = 64'd0;
        end
        reset_model;
        reset_hold = 10;
        judge_from = 5;
        send_from = 32'h7FFFFFFF;
        measure_on = 0;
        measure_cycles = 0;
        watchdog_cycles = 200000;
        test_name = "lookup";
        if ($value$plusargs("test=%s", test_name)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        random_state = random_state ^ (seed * 32'h9E3779B9);
        if (random_state == 0) begin
            random_state = 1;
        end

        build_code;
        check_code;
        $display("[%0d] test %0s seed %0d, clock period %0.3f ns", cycle, test_name, seed, period_ns);

        if (test_name == "lookup") begin
            test_lookup;
        end else if (test_name == "rmw") begin
            test_rmw;
        end else if (test_name == "ecc") begin
            test_ecc;
        end else if (test_name == "workload") begin
            test_workload;
        end else if (test_name == "reset") begin
            test_reset;
        end else begin
            $display("ERROR unknown test %0s", test_name);
            count_error;
        end

        for (i = 0; i < 2; i = i + 1) begin
            $display("[%0d] %0s: %0d results checked (%0d hits, %0d corrected, %0d uncorrectable, %0d across an update), %0d updates answered (%0d done)", cycle, table_name(i), total_results[i], total_hits[i], total_corrected[i], total_errors[i], total_either[i], total_answers[i], total_done[i]);
        end
        $display("[%0d] finished with %0d errors", cycle, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    end

endmodule
