// Bhangra-VNM top-level testbench
`timescale 1ns/1ps

module bhangra_vnm_tb;

    // Bench sizes
    localparam POOL = 1024;
    localparam ABSENT = 512;
    localparam DEPTH = 64;
    localparam HOT_MAX = 64;
    localparam LIST_MAX = 256;
    localparam APB_LIMIT = 200;
    localparam ERROR_LIMIT = 20;
    localparam HISTORY = 8;
    localparam real FOREVER = 1.0e18;

    // Structured key sets, as pool indices of each table
    localparam FULL_SET = 512;
    localparam SPILL_SET = 544;
    localparam KICK_SET = 560;
    localparam FAULT_SET = 576;
    localparam LOG_SET = 896;
    localparam PAIR_SET = 928;
    localparam CHAIN_SET = 960;

    // Hash polynomials, identifier and reset seed
    localparam [31:0] POLY0 = 32'h1EDC6F41;
    localparam [31:0] POLY1 = 32'h04C11DB7;
    localparam [31:0] ID_VALUE = 32'h564E4D01;
    localparam [31:0] SEED_RESET = 32'hFFFFFFFF;

    // Register map
    localparam [11:0] REG_ID = 12'h000;
    localparam [11:0] REG_STATUS = 12'h004;
    localparam [11:0] REG_KEY = 12'h010;
    localparam [11:0] REG_VALUE = 12'h014;
    localparam [11:0] REG_CMD = 12'h018;
    localparam [11:0] REG_CMD_RESULT = 12'h01C;
    localparam [11:0] REG_SEARCH_VALUE = 12'h020;
    localparam [11:0] REG_CTRL = 12'h024;
    localparam [11:0] REG_SEED = 12'h030;
    localparam [11:0] REG_INJECT = 12'h040;
    localparam [11:0] REG_STASH_COUNT = 12'h044;
    localparam [11:0] REG_ERROR_LOG = 12'h048;
    localparam [11:0] REG_COUNTERS = 12'h050;
    localparam [11:0] REG_COUNTER_CLEAR = 12'h070;

    // Command codes and result status
    localparam OP_INSERT = 1;
    localparam OP_DELETE = 2;
    localparam OP_SEARCH = 3;
    localparam OP_CLEAR = 4;
    localparam STATUS_INSERTED = 1;
    localparam STATUS_REPLACED = 2;
    localparam STATUS_DELETED = 3;
    localparam STATUS_NOT_FOUND = 4;
    localparam STATUS_FULL = 5;
    localparam STATUS_FOUND = 6;
    localparam STATUS_CLEARED = 7;

    // Traffic modes of a port
    localparam MODE_IDLE = 0;
    localparam MODE_RANDOM = 1;
    localparam MODE_LIST = 2;
    localparam MODE_SINGLE = 3;

    // Window kinds of a command
    localparam WINDOW_NONE = 0;
    localparam WINDOW_KEY = 1;
    localparam WINDOW_CLEAR = 2;
    localparam WINDOW_CTRL = 3;

    // Clocks, resets and test inputs
    reg clk;
    reg rst_n;
    reg apb_pclk;
    reg apb_presetn;
    reg scan_en;
    reg test_mode;
    reg [16:0] scan_in;
    wire [16:0] scan_out;

    // Lookup requests, ports 0 to 3 are tx0, tx1, rx0, rx1
    reg [3:0] req_valid;
    reg [31:0] req_key [0:3];
    reg [31:0] req_aux [0:3];
    reg [31:0] req_handle [0:3];
    reg [3:0] rsp_ready;
    wire [31:0] tx0_key = req_key[0];
    wire [31:0] tx1_key = req_key[1];
    wire [31:0] rx0_key = req_key[2];
    wire [31:0] rx1_key = req_key[3];
    wire [31:0] tx0_aux = req_aux[0];
    wire [31:0] tx1_aux = req_aux[1];
    wire [31:0] rx0_aux = req_aux[2];
    wire [31:0] rx1_aux = req_aux[3];

    // Lookup outputs
    wire tx0_req_ready;
    wire tx1_req_ready;
    wire rx0_req_ready;
    wire rx1_req_ready;
    wire tx0_rsp_valid;
    wire tx1_rsp_valid;
    wire rx0_rsp_valid;
    wire rx1_rsp_valid;
    wire tx0_rsp_hit;
    wire tx1_rsp_hit;
    wire rx0_rsp_hit;
    wire rx1_rsp_hit;
    wire tx0_rsp_error;
    wire tx1_rsp_error;
    wire rx0_rsp_error;
    wire rx1_rsp_error;
    wire [23:0] tx0_rsp_vni;
    wire [23:0] tx1_rsp_vni;
    wire [63:0] tx0_rsp_header;
    wire [63:0] tx1_rsp_header;
    wire [15:0] tx0_rsp_udp_sport;
    wire [15:0] tx1_rsp_udp_sport;
    wire rx0_rsp_drop;
    wire rx1_rsp_drop;
    wire [11:0] rx0_rsp_tenant;
    wire [11:0] rx1_rsp_tenant;
    wire [19:0] rx0_rsp_job;
    wire [19:0] rx1_rsp_job;

    // APB bus
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // Port outputs gathered by port number
    wire [3:0] req_ready_w = {rx1_req_ready, rx0_req_ready, tx1_req_ready, tx0_req_ready};
    wire [3:0] rsp_valid_w = {rx1_rsp_valid, rx0_rsp_valid, tx1_rsp_valid, tx0_rsp_valid};
    wire [3:0] rsp_hit_w = {rx1_rsp_hit, rx0_rsp_hit, tx1_rsp_hit, tx0_rsp_hit};
    wire [3:0] rsp_error_w = {rx1_rsp_error, rx0_rsp_error, tx1_rsp_error, tx0_rsp_error};
    wire [3:0] rsp_drop_w = {rx1_rsp_drop, rx0_rsp_drop, 2'b00};
    wire [31:0] rsp_value_w [0:3];
    wire [63:0] rsp_header_w [0:3];
    wire [15:0] rsp_sport_w [0:3];
    assign rsp_value_w[0] = {8'h00, tx0_rsp_vni};
    assign rsp_value_w[1] = {8'h00, tx1_rsp_vni};
    assign rsp_value_w[2] = {rx0_rsp_tenant, rx0_rsp_job};
    assign rsp_value_w[3] = {rx1_rsp_tenant, rx1_rsp_job};
    assign rsp_header_w[0] = tx0_rsp_header;
    assign rsp_header_w[1] = tx1_rsp_header;
    assign rsp_header_w[2] = 64'h0;
    assign rsp_header_w[3] = 64'h0;
    assign rsp_sport_w[0] = tx0_rsp_udp_sport;
    assign rsp_sport_w[1] = tx1_rsp_udp_sport;
    assign rsp_sport_w[2] = 16'h0;
    assign rsp_sport_w[3] = 16'h0;

    bhangra_vnm dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .apb_pclk          (apb_pclk),
        .apb_presetn       (apb_presetn),
        .tx0_req_valid     (req_valid[0]),
        .tx0_req_ready     (tx0_req_ready),
        .tx0_req_tenant    (tx0_key[31:20]),
        .tx0_req_job       (tx0_key[19:0]),
        .tx0_req_flow_hash (tx0_aux[15:0]),
        .tx0_rsp_valid     (tx0_rsp_valid),
        .tx0_rsp_ready     (rsp_ready[0]),
        .tx0_rsp_hit       (tx0_rsp_hit),
        .tx0_rsp_error     (tx0_rsp_error),
        .tx0_rsp_vni       (tx0_rsp_vni),
        .tx0_rsp_header    (tx0_rsp_header),
        .tx0_rsp_udp_sport (tx0_rsp_udp_sport),
        .tx1_req_valid     (req_valid[1]),
        .tx1_req_ready     (tx1_req_ready),
        .tx1_req_tenant    (tx1_key[31:20]),
        .tx1_req_job       (tx1_key[19:0]),
        .tx1_req_flow_hash (tx1_aux[15:0]),
        .tx1_rsp_valid     (tx1_rsp_valid),
        .tx1_rsp_ready     (rsp_ready[1]),
        .tx1_rsp_hit       (tx1_rsp_hit),
        .tx1_rsp_error     (tx1_rsp_error),
        .tx1_rsp_vni       (tx1_rsp_vni),
        .tx1_rsp_header    (tx1_rsp_header),
        .tx1_rsp_udp_sport (tx1_rsp_udp_sport),
        .rx0_req_valid     (req_valid[2]),
        .rx0_req_ready     (rx0_req_ready),
        .rx0_req_vni       (rx0_key[23:0]),
        .rx0_req_tenant    (rx0_aux[31:20]),
        .rx0_req_job       (rx0_aux[19:0]),
        .rx0_rsp_valid     (rx0_rsp_valid),
        .rx0_rsp_ready     (rsp_ready[2]),
        .rx0_rsp_hit       (rx0_rsp_hit),
        .rx0_rsp_drop      (rx0_rsp_drop),
        .rx0_rsp_error     (rx0_rsp_error),
        .rx0_rsp_tenant    (rx0_rsp_tenant),
        .rx0_rsp_job       (rx0_rsp_job),
        .rx1_req_valid     (req_valid[3]),
        .rx1_req_ready     (rx1_req_ready),
        .rx1_req_vni       (rx1_key[23:0]),
        .rx1_req_tenant    (rx1_aux[31:20]),
        .rx1_req_job       (rx1_aux[19:0]),
        .rx1_rsp_valid     (rx1_rsp_valid),
        .rx1_rsp_ready     (rsp_ready[3]),
        .rx1_rsp_hit       (rx1_rsp_hit),
        .rx1_rsp_drop      (rx1_rsp_drop),
        .rx1_rsp_error     (rx1_rsp_error),
        .rx1_rsp_tenant    (rx1_rsp_tenant),
        .rx1_rsp_job       (rx1_rsp_job),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Run control
    reg [8*24-1:0] test_name;
    integer clk_high_ps;
    integer clk_low_ps;
    integer seed;
    integer errors;
    integer cycle;
    integer watchdog_cycles;
    reg checking;
    reg apb_checking;
    reg quiet;

    // Core reset tracking
    integer core_low_edges;
    integer core_high_edges;
    integer reset_epoch;
    reg clearing;
    reg [3:0] ready_back;
    integer act_edge;
    integer ready_edges;

    // APB reset tracking
    integer apb_low_edges;
    integer apb_high_edges;
    integer apb_epoch;
    reg apb_after_reset;

    // Key pools
    reg [31:0] pool_key [0:2*POOL-1];
    reg structured [0:2*POOL-1];
    reg [31:0] absent_key [0:2*ABSENT-1];

    // Table contents as the bench expects them
    reg current_present [0:2*POOL-1];
    reg [31:0] current_value [0:2*POOL-1];

    // States of each key with the time span in which a lookup may see them
    reg history_present [0:2*POOL*HISTORY-1];
    reg [31:0] history_value [0:2*POOL*HISTORY-1];
    realtime history_from [0:2*POOL*HISTORY-1];
    realtime history_to [0:2*POOL*HISTORY-1];
    integer history_newest [0:2*POOL-1];
    reg clear_pushed [0:2*POOL-1];

    // Placement as the bench knows it
    integer place_way [0:2*POOL-1];
    integer place_slot [0:2*POOL-1];
    integer owner [0:16383];
    reg [3:0] bad_mask [0:4095];
    reg [3:0] corrected_mask [0:4095];
    reg model_exact [0:1];
    integer stash_model [0:1];

    // Core registers as the bench expects them
    reg [31:0] seed_model [0:3];
    reg geneve_model;
    reg geneve_history [0:HISTORY-1];
    realtime geneve_from [0:HISTORY-1];
    realtime geneve_to [0:HISTORY-1];
    integer geneve_newest;
    reg error_open [0:1];
    realtime error_until [0:1];
    reg [7:0] sequence_model;
    reg sequence_known;
    reg [31:0] inject_model;
    reg corrected_seen [0:1];
    reg bad_seen [0:1];

    // Results seen at the ports since the last counter clear
    integer seen_lookups [0:1];
    integer seen_hits [0:1];
    integer seen_errors [0:1];
    reg counters_known;

    // Command window staged for the next APB setup phase
    integer stage_kind;
    integer stage_table;
    integer stage_index;
    reg stage_present;
    reg [31:0] stage_value;
    reg stage_error;

    // Traffic control
    integer traffic_mode [0:3];
    integer valid_percent [0:3];
    integer ready_percent [0:3];
    integer miss_percent [0:3];
    integer hot_count [0:1];
    integer hot_list [0:2*HOT_MAX-1];
    integer range_low [0:1];
    integer range_high [0:1];
    integer list_handle [0:4*LIST_MAX-1];
    reg [31:0] list_aux [0:4*LIST_MAX-1];
    integer list_count [0:3];
    integer list_next [0:3];
    integer gap [0:3];
    reg window_on;
    integer window_accepts [0:1];
    integer port_accepts [0:3];
    integer latency_max;
    integer latency_min;

    // Expected results, one queue per port
    integer fifo_head [0:3];
    integer fifo_tail [0:3];
    integer fifo_count [0:3];
    integer expected_handle [0:4*DEPTH-1];
    reg [31:0] expected_key [0:4*DEPTH-1];
    reg [31:0] expected_aux [0:4*DEPTH-1];
    reg expected_error [0:4*DEPTH-1];
    realtime expected_time [0:4*DEPTH-1];
    integer expected_cycle [0:4*DEPTH-1];
    reg [1:0] header_allowed;

    // Results held while rsp_ready is low
    reg [3:0] held;
    reg held_hit [0:3];
    reg held_error [0:3];
    reg held_drop [0:3];
    reg [31:0] held_value [0:3];
    reg [63:0] held_header [0:3];
    reg [15:0] held_sport [0:3];

    // APB transfer results
    reg [31:0] apb_read_data;
    reg apb_error;
    reg apb_aborted;
    integer apb_waits;
    integer apb_started;
    realtime apb_start_time;
    realtime apb_end_time;

    // Command results
    reg [31:0] result_word;
    reg [3:0] result_status;
    reg result_in_stash;
    integer result_way;
    integer result_slot;
    integer result_bucket;
    integer result_kicks;
    reg [7:0] result_sequence;
    reg [31:0] search_word;

    // Set by a delete command, which queues background retries that may move
    // a stash resident into a bucket; cleared by a clean clear of the table,
    // or by a test that waits 1,000 clk cycles with no command, within which
    // the interface document has the retry pass end
    reg retry_possible [0:1];
    integer placement_checks;

    // Place of the key that the last search found
    reg search_found;
    reg search_in_stash;
    integer search_way;
    integer search_slot;

    // Subspaces of key differences that keep buckets
    reg [31:0] basis_both [0:31];
    reg [31:0] basis_way0 [0:31];
    reg [31:0] basis_way1 [0:31];
    integer rank_both;
    integer rank_way0;
    integer rank_way1;

    // Hsiao columns, data bits then check bits
    reg [6:0] hsiao_column [0:63];

    // Hashes
    function [31:0] crc32;
        input [31:0] poly;
        input [31:0] start;
        input [31:0] key;
        input integer width;
        integer position;
        reg [31:0] value;
        reg feedback;
        begin
            value = start;
            for (position = 31; position >= 0; position = position - 1) begin
                if (position < width) begin
                    feedback = value[31] ^ key[position];
                    value = {value[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
                end
            end
            crc32 = value;
        end
    endfunction

    function integer key_width;
        input integer table_index;
        begin
            key_width = (table_index == 0) ? 32 : 24;
        end
    endfunction

    function [31:0] key_mask;
        input integer table_index;
        begin
            key_mask = (table_index == 0) ? 32'hFFFFFFFF : 32'h00FFFFFF;
        end
    endfunction

    function [31:0] value_mask;
        input integer table_index;
        begin
            value_mask = (table_index == 0) ? 32'h00FFFFFF : 32'hFFFFFFFF;
        end
    endfunction

    // Bank (0 to 7) and bucket of a key in one way, under the given seed
    function [10:0] place_with;
        input integer table_index;
        input integer way;
        input [31:0] start;
        input [31:0] key;
        reg [31:0] value;
        begin
            value = crc32(way ? POLY1 : POLY0, start, key, key_width(table_index));
            place_with = {way[0], value[9:8], value[7:0]};
        end
    endfunction

    function [10:0] place_of;
        input integer table_index;
        input integer way;
        input [31:0] key;
        begin
            place_of = place_with(table_index, way, seed_model[table_index * 2 + way], key);
        end
    endfunction

    // Index of a bucket in the placement arrays
    function integer bucket_index;
        input integer table_index;
        input [10:0] place;
        begin
            bucket_index = (table_index * 8 + place[10:8]) * 256 + place[7:0];
        end
    endfunction

    function integer weight;
        input [6:0] value;
        integer position;
        begin
            weight = 0;
            for (position = 0; position < 7; position = position + 1)
                weight = weight + value[position];
        end
    endfunction

    // Class of a codeword after the injected flips: 0 good, 1 corrected, 2 uncorrectable
    function integer flip_class;
        input [31:0] inject;
        reg [6:0] syndrome;
        begin
            syndrome = 7'h00;
            if (inject[0])
                syndrome = syndrome ^ hsiao_column[inject[6:1]];
            if (inject[8])
                syndrome = syndrome ^ hsiao_column[inject[14:9]];
            if (syndrome == 7'h00)
                flip_class = 0;
            else if (weight(syndrome) % 2 == 1)
                flip_class = 1;
            else
                flip_class = 2;
        end
    endfunction

    function [31:0] handle_key;
        input integer table_index;
        input integer handle;
        begin
            if (handle < POOL)
                handle_key = pool_key[table_index * POOL + handle];
            else
                handle_key = absent_key[table_index * ABSENT + handle - POOL];
        end
    endfunction

    function [63:0] tx_header;
        input [23:0] vni;
        input geneve;
        begin
            if (geneve)
                tx_header = {8'h00, 8'h00, 16'h6558, vni, 8'h00};
            else
                tx_header = {8'h08, 24'h000000, vni, 8'h00};
        end
    endfunction

    // Key of a structured set: XOR of the basis vectors picked by the bits of pick
    function [31:0] span_both;
        input integer pick;
        integer position;
        begin
            span_both = 32'h0;
            for (position = 0; position < rank_both; position = position + 1)
                if ((pick >> position) & 1)
                    span_both = span_both ^ basis_both[position];
        end
    endfunction

    function [31:0] span_way0;
        input [31:0] pick;
        integer position;
        begin
            span_way0 = 32'h0;
            for (position = 0; position < rank_way0; position = position + 1)
                if (pick[position])
                    span_way0 = span_way0 ^ basis_way0[position];
        end
    endfunction

    function [31:0] span_way1;
        input [31:0] pick;
        integer position;
        begin
            span_way1 = 32'h0;
            for (position = 0; position < rank_way1; position = position + 1)
                if (pick[position])
                    span_way1 = span_way1 ^ basis_way1[position];
        end
    endfunction

    task note_error;
        begin
            errors = errors + 1;
            if (errors >= ERROR_LIMIT) begin
                $display("too many errors, stopping at %0t", $time);
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    // Error flag of a lookup accepted now
    reg accept_error;

    function [8*3-1:0] port_name;
        input integer port;
        begin
            case (port)
                0: port_name = "tx0";
                1: port_name = "tx1";
                2: port_name = "rx0";
                default: port_name = "rx1";
            endcase
        end
    endfunction

    task expect_for;
        input integer table_index;
        input [31:0] key;
        reg [10:0] place0;
        reg [10:0] place1;
        begin
            place0 = place_of(table_index, 0, key);
            place1 = place_of(table_index, 1, key);
            accept_error = (bad_mask[bucket_index(table_index, place0)] != 4'h0)
                || (bad_mask[bucket_index(table_index, place1)] != 4'h0);
        end
    endtask

    task push_expected;
        input integer port;
        integer entry;
        begin
            if (fifo_count[port] >= DEPTH) begin
                $display("ERROR %0t: %s has more than %0d lookups outstanding", $time, port_name(port), DEPTH);
                note_error;
            end else begin
                expect_for(port / 2, req_key[port]);
                entry = port * DEPTH + fifo_tail[port];
                expected_handle[entry] = req_handle[port];
                expected_key[entry] = req_key[port];
                expected_aux[entry] = req_aux[port];
                expected_error[entry] = accept_error;
                expected_time[entry] = $realtime;
                expected_cycle[entry] = cycle;
                fifo_tail[port] = (fifo_tail[port] + 1) % DEPTH;
                fifo_count[port] = fifo_count[port] + 1;
            end
        end
    endtask

    // A state was visible to a lookup that lived from start to now
    function overlaps;
        input realtime from;
        input realtime to;
        input realtime start;
        begin
            overlaps = to >= from && from <= $realtime && to >= start;
        end
    endfunction

    // Compare the result on a port with one allowed table state
    function result_matches;
        input integer port;
        input integer entry;
        input present;
        input [31:0] value;
        reg [31:0] stored;
        reg header_ok;
        begin
            if (port < 2) begin
                stored = present ? (value & 32'h00FFFFFF) : 32'h0;
                if (present)
                    header_ok = (header_allowed[0] && rsp_header_w[port] == tx_header(value[23:0], 1'b0))
                        || (header_allowed[1] && rsp_header_w[port] == tx_header(value[23:0], 1'b1));
                else
                    header_ok = rsp_header_w[port] == 64'h0;
                result_matches = rsp_hit_w[port] == present && rsp_value_w[port] == stored && header_ok
                    && rsp_sport_w[port] == {2'b11, expected_aux[entry][13:0]};
            end else begin
                stored = present ? value : 32'h0;
                result_matches = rsp_hit_w[port] == present && rsp_value_w[port] == stored
                    && rsp_drop_w[port] == (!present || value != expected_aux[entry]);
            end
        end
    endfunction

    task take_response;
        input integer port;
        integer table_index;
        integer entry;
        integer item;
        integer state;
        integer latency;
        reg matched;
        reg error_care;
        begin
            table_index = port / 2;
            if (fifo_count[port] == 0) begin
                $display("ERROR %0t: %s result without an outstanding lookup (hit %b value %h)",
                         $time, port_name(port), rsp_hit_w[port], rsp_value_w[port]);
                note_error;
            end else begin
                entry = port * DEPTH + fifo_head[port];

                // Header formats of CTRL values held while the lookup lived
                header_allowed = 2'b00;
                for (state = 0; state < HISTORY; state = state + 1)
                    if (overlaps(geneve_from[state], geneve_to[state], expected_time[entry]))
                        header_allowed[geneve_history[state]] = 1'b1;

                // Any state that the key held while the lookup lived
                matched = 1'b0;
                item = (expected_handle[entry] < POOL) ? table_index * POOL + expected_handle[entry] : -1;
                if (item < 0) begin
                    matched = result_matches(port, entry, 1'b0, 32'h0);
                end else begin
                    for (state = item * HISTORY; state < item * HISTORY + HISTORY; state = state + 1)
                        if (overlaps(history_from[state], history_to[state], expected_time[entry])
                            && result_matches(port, entry, history_present[state], history_value[state]))
                            matched = 1'b1;
                end
                if (!matched) begin
                    $display("ERROR %0t: %s key %h accepted in cycle %0d: got hit %b value %h header %h sport %h drop %b, expected %0s (aux %h)",
                             $time, port_name(port), expected_key[entry], expected_cycle[entry], rsp_hit_w[port], rsp_value_w[port],
                             rsp_header_w[port], rsp_sport_w[port], rsp_drop_w[port],
                             item < 0 ? "a miss" : "one of the states below", expected_aux[entry]);
                    if (item >= 0)
                        for (state = item * HISTORY; state < item * HISTORY + HISTORY; state = state + 1)
                            if (history_to[state] >= history_from[state])
                                $display("    hit %b value %h from %0t to %0t", history_present[state], history_value[state],
                                         history_from[state], history_to[state] > 1.0e15 ? -1.0 : history_to[state]);
                    note_error;
                end
                error_care = !(error_open[table_index] || error_until[table_index] >= expected_time[entry]);
                if (error_care && rsp_error_w[port] != expected_error[entry]) begin
                    $display("ERROR %0t: %s key %h: error flag %b, expected %b",
                             $time, port_name(port), expected_key[entry], rsp_error_w[port], expected_error[entry]);
                    note_error;
                end
                latency = cycle - 1 - expected_cycle[entry];
                if (latency > latency_max)
                    latency_max = latency;
                if (latency < latency_min)
                    latency_min = latency;
                fifo_head[port] = (fifo_head[port] + 1) % DEPTH;
                fifo_count[port] = fifo_count[port] - 1;
                seen_lookups[table_index] = seen_lookups[table_index] + 1;
                seen_hits[table_index] = seen_hits[table_index] + rsp_hit_w[port];
                seen_errors[table_index] = seen_errors[table_index] + rsp_error_w[port];
            end
        end
    endtask

    // Request fields of an RX lookup: matching, wrong tenant, wrong job or random
    function [31:0] rx_fields;
        input integer item;
        input integer kind;
        reg [11:0] tenant_flip;
        reg [19:0] job_flip;
        begin
            tenant_flip = 12'h001 + $urandom % 12'hFFF;
            job_flip = 20'h00001 + $urandom % 20'hFFFFF;
            if (item < 0 || kind == 3)
                rx_fields = $urandom;
            else if (!current_present[item])
                rx_fields = $urandom;
            else if (kind == 1)
                rx_fields = current_value[item] ^ {tenant_flip, 20'h0};
            else if (kind == 2)
                rx_fields = current_value[item] ^ {12'h0, job_flip};
            else
                rx_fields = current_value[item];
        end
    endfunction

    task next_request;
        input integer port;
        integer table_index;
        integer handle;
        integer kind;
        integer item;
        integer draw;
        reg issue;
        begin
            table_index = port / 2;
            issue = 1'b0;
            handle = 0;
            kind = $urandom % 10;
            kind = (kind < 6) ? 0 : (kind < 8) ? 1 : 2;
            case (traffic_mode[port])
                MODE_RANDOM: begin
                    if ($urandom % 100 < valid_percent[port]) begin
                        issue = 1'b1;
                        draw = $urandom % 100;
                        if (draw < miss_percent[port])
                            handle = POOL + $urandom % ABSENT;
                        else if (hot_count[table_index] > 0)
                            handle = hot_list[table_index * HOT_MAX + $urandom % hot_count[table_index]];
                        else
                            handle = range_low[table_index] + $urandom % (range_high[table_index] - range_low[table_index]);
                    end
                end
                MODE_LIST: begin
                    if (list_next[port] < list_count[port]) begin
                        issue = 1'b1;
                        handle = list_handle[port * LIST_MAX + list_next[port]];
                        kind = list_aux[port * LIST_MAX + list_next[port]];
                        list_next[port] = list_next[port] + 1;
                    end
                end
                MODE_SINGLE: begin
                    if (fifo_count[port] == 0 && !req_valid[port]) begin
                        if (gap[port] > 0) begin
                            gap[port] = gap[port] - 1;
                        end else begin
                            issue = 1'b1;
                            gap[port] = $urandom % 4;
                            if ($urandom % 100 < miss_percent[port])
                                handle = POOL + $urandom % ABSENT;
                            else
                                handle = range_low[table_index] + $urandom % (range_high[table_index] - range_low[table_index]);
                        end
                    end
                end
                default: issue = 1'b0;
            endcase
            req_valid[port] <= issue;
            if (issue) begin
                item = (handle < POOL) ? table_index * POOL + handle : -1;
                req_handle[port] <= handle;
                req_key[port] <= handle_key(table_index, handle);
                if (table_index == 0)
                    req_aux[port] <= $urandom & 32'h0000FFFF;
                else
                    req_aux[port] <= rx_fields(item, kind);
            end
        end
    endtask

    // History of one key
    task history_reset;
        input integer item;
        integer state;
        begin
            for (state = item * HISTORY; state < item * HISTORY + HISTORY; state = state + 1) begin
                history_present[state] = 1'b0;
                history_value[state] = 32'h0;
                history_from[state] = 0.0;
                history_to[state] = -1.0;
            end
            history_from[item * HISTORY] = -1.0;
            history_to[item * HISTORY] = FOREVER;
            history_newest[item] = 0;
            clear_pushed[item] = 1'b0;
        end
    endtask

    // A new state becomes visible now, beside the one before it
    task history_push;
        input integer item;
        input present;
        input [31:0] value;
        integer state;
        begin
            history_newest[item] = (history_newest[item] + 1) % HISTORY;
            state = item * HISTORY + history_newest[item];
            history_present[state] = present;
            history_value[state] = value;
            history_from[state] = $realtime;
            history_to[state] = FOREVER;
        end
    endtask

    // The state before the newest stops being visible now
    task history_retire;
        input integer item;
        begin
            history_to[item * HISTORY + (history_newest[item] + HISTORY - 1) % HISTORY] = $realtime;
        end
    endtask

    // The newest state never took effect
    task history_drop;
        input integer item;
        begin
            history_to[item * HISTORY + history_newest[item]] = -1.0;
            history_newest[item] = (history_newest[item] + HISTORY - 1) % HISTORY;
        end
    endtask

    // Table model after a core reset
    task model_core_reset;
        integer item;
        begin
            for (item = 0; item < 2 * POOL; item = item + 1) begin
                current_present[item] = 1'b0;
                current_value[item] = 32'h0;
                history_reset(item);
                place_way[item] = -1;
                place_slot[item] = -1;
            end
            for (item = 0; item < 16384; item = item + 1)
                owner[item] = -1;
            for (item = 0; item < 4096; item = item + 1) begin
                bad_mask[item] = 4'h0;
                corrected_mask[item] = 4'h0;
            end
            for (item = 0; item < 4; item = item + 1)
                seed_model[item] = SEED_RESET;
            for (item = 0; item < 2; item = item + 1) begin
                model_exact[item] = 1'b1;
                stash_model[item] = 0;
                error_open[item] = 1'b0;
                corrected_seen[item] = 1'b0;
                bad_seen[item] = 1'b0;
                seen_lookups[item] = 0;
                seen_hits[item] = 0;
                seen_errors[item] = 0;
            end
            geneve_model = 1'b0;
            geneve_newest = 0;
            for (item = 0; item < HISTORY; item = item + 1) begin
                geneve_history[item] = 1'b0;
                geneve_from[item] = 0.0;
                geneve_to[item] = -1.0;
            end
            geneve_from[0] = -1.0;
            geneve_to[0] = FOREVER;
            sequence_model = 8'h00;
            sequence_known = 1'b1;
            inject_model = 32'h0;
            counters_known = 1'b1;
            stage_kind = WINDOW_NONE;
        end
    endtask

    // Lookup side: reset tracking, scoreboard and traffic of all four ports
    always @(posedge clk) begin : lookup_side
        integer port;
        reg was_checking;
        reg acts;
        cycle = cycle + 1;
        if (cycle > watchdog_cycles) begin
            $display("ERROR %0t: watchdog expired after %0d cycles", $time, cycle);
            $display("BENCH FAIL");
            $finish;
        end

        // Count edges of the core reset
        if (!rst_n) begin
            core_low_edges = core_low_edges + 1;
            core_high_edges = 0;
        end else begin
            core_low_edges = 0;
            core_high_edges = core_high_edges + 1;
        end
        // Test mode bypasses the synchronizer, so the reset acts at the first edge
        act_edge = test_mode ? 1 : 3;
        acts = !rst_n && core_low_edges == act_edge;
        was_checking = checking;
        if (acts)
            checking = 1'b1;

        // Check that no port is ready once the reset acts
        if (checking && !rst_n && core_low_edges >= act_edge && req_ready_w != 4'h0) begin
            $display("ERROR %0t: req_ready %b at edge %0d after rst_n fell", $time, req_ready_w, core_low_edges);
            note_error;
        end

        // Check the return of the ports after the clear
        if (clearing && rst_n) begin
            for (port = 0; port < 4; port = port + 1) begin
                if (req_ready_w[port] && !ready_back[port]) begin
                    if (core_high_edges <= 256) begin
                        $display("ERROR %0t: %s ready %0d cycles after rst_n rose, before the clear can end",
                                 $time, port_name(port), core_high_edges);
                        note_error;
                    end
                    ready_back[port] = 1'b1;
                end
            end
            if (ready_back == 4'hF) begin
                clearing = 1'b0;
                ready_edges = core_high_edges;
                if (!quiet)
                    $display("%0t: lookup ports ready %0d cycles after rst_n rose", $time, core_high_edges);
            end else if (core_high_edges > 400) begin
                $display("ERROR %0t: lookup ports ready %b 400 cycles after rst_n rose", $time, ready_back);
                note_error;
                clearing = 1'b0;
            end
        end

        for (port = 0; port < 4; port = port + 1) begin
            // Check a result that leaves the port
            if (was_checking && rsp_valid_w[port] && rsp_ready[port])
                take_response(port);

            // Check that a stalled result holds
            if (was_checking && held[port]) begin
                if (!rsp_valid_w[port] || rsp_hit_w[port] != held_hit[port] || rsp_error_w[port] != held_error[port]
                    || rsp_drop_w[port] != held_drop[port] || rsp_value_w[port] != held_value[port]
                    || rsp_header_w[port] != held_header[port] || rsp_sport_w[port] != held_sport[port]) begin
                    $display("ERROR %0t: %s result changed while rsp_ready was low (valid %b value %h, was %h)",
                             $time, port_name(port), rsp_valid_w[port], rsp_value_w[port], held_value[port]);
                    note_error;
                end
            end
            held[port] = was_checking && !(!rst_n && core_low_edges >= act_edge) && rsp_valid_w[port] && !rsp_ready[port];
            held_hit[port] = rsp_hit_w[port];
            held_error[port] = rsp_error_w[port];
            held_drop[port] = rsp_drop_w[port];
            held_value[port] = rsp_value_w[port];
            held_header[port] = rsp_header_w[port];
            held_sport[port] = rsp_sport_w[port];

            // Take a request
            if (req_valid[port] && req_ready_w[port]) begin
                if (was_checking)
                    push_expected(port);
                if (window_on)
                    window_accepts[port / 2] = window_accepts[port / 2] + 1;
                port_accepts[port] = port_accepts[port] + 1;
            end

            // Offer the next request and drive the result ready
            if (!req_valid[port] || req_ready_w[port])
                next_request(port);
            rsp_ready[port] <= ($urandom % 100) < ready_percent[port];
        end

        // Discard every outstanding lookup when the reset acts
        if (acts) begin
            for (port = 0; port < 4; port = port + 1) begin
                fifo_head[port] = 0;
                fifo_tail[port] = 0;
                fifo_count[port] = 0;
            end
            held = 4'h0;
            model_core_reset;
            reset_epoch = reset_epoch + 1;
            clearing = 1'b1;
            ready_back = 4'h0;
            if (!quiet)
                $display("%0t: core reset acts", $time);
        end
    end

    // APB side: reset tracking and pready during the APB reset
    always @(posedge apb_pclk) begin : apb_side
        if (!apb_presetn) begin
            apb_low_edges = apb_low_edges + 1;
            apb_high_edges = 0;
        end else begin
            apb_low_edges = 0;
            apb_high_edges = apb_high_edges + 1;
        end
        if (!apb_presetn && apb_low_edges == 3) begin
            apb_epoch = apb_epoch + 1;
            apb_checking = 1'b1;
            apb_after_reset = 1'b1;
        end
        if (apb_checking && apb_psel && apb_penable && apb_pready) begin
            if (!apb_presetn && apb_low_edges >= 3) begin
                $display("ERROR %0t: pready high while the APB domain is in reset", $time);
                note_error;
            end
            if (apb_presetn && apb_after_reset && apb_high_edges <= 2) begin
                $display("ERROR %0t: pready high %0d cycles after apb_presetn rose, inside the synchronizer", $time, apb_high_edges);
                note_error;
            end
        end
        if (apb_presetn && apb_high_edges > 2)
            apb_after_reset = 1'b0;
    end

    // Window of the command on the bus, closed when its transfer completes
    integer window_kind;
    integer window_table;
    integer window_index;
    reg window_error;
    reg window_push;
    reg tolerant;
    reg skip_results;

    // Outcome of a command cut by an APB reset, resolved later
    integer unknown_table;
    integer unknown_index;
    reg unknown_pushed;
    reg [31:0] unknown_value;

    task open_window;
        integer item;
        begin
            if (stage_kind != WINDOW_NONE) begin
                window_kind = stage_kind;
                window_table = stage_table;
                window_index = stage_index;
                window_error = stage_error;
                window_push = 1'b0;
                if (stage_kind == WINDOW_KEY) begin
                    item = stage_table * POOL + stage_index;
                    window_push = stage_present != current_present[item] || (stage_present && stage_value != current_value[item]);
                    if (window_push)
                        history_push(item, stage_present, stage_value);
                end else if (stage_kind == WINDOW_CLEAR) begin
                    for (item = stage_table * POOL; item < stage_table * POOL + POOL; item = item + 1) begin
                        clear_pushed[item] = current_present[item];
                        if (current_present[item])
                            history_push(item, 1'b0, 32'h0);
                    end
                end else begin
                    window_push = stage_value[0] != geneve_model;
                    if (window_push) begin
                        geneve_newest = (geneve_newest + 1) % HISTORY;
                        geneve_history[geneve_newest] = stage_value[0];
                        geneve_from[geneve_newest] = $realtime;
                        geneve_to[geneve_newest] = FOREVER;
                    end
                end
                if (stage_error)
                    error_open[stage_table] = 1'b1;
                stage_kind = WINDOW_NONE;
            end
        end
    endtask

    // Forget every placement of one table
    task forget_table;
        input integer table_index;
        integer item;
        begin
            for (item = table_index * 8192; item < table_index * 8192 + 8192; item = item + 1)
                owner[item] = -1;
            for (item = table_index * 2048; item < table_index * 2048 + 2048; item = item + 1) begin
                bad_mask[item] = 4'h0;
                corrected_mask[item] = 4'h0;
            end
            for (item = table_index * POOL; item < table_index * POOL + POOL; item = item + 1) begin
                place_way[item] = -1;
                place_slot[item] = -1;
            end
            stash_model[table_index] = 0;
            model_exact[table_index] = 1'b1;
            bad_seen[table_index] = 1'b0;
        end
    endtask

    // Close the window, with effect set when the command changed the table
    task close_window;
        input effect;
        integer item;
        integer state;
        begin
            if (window_kind == WINDOW_KEY) begin
                item = window_table * POOL + window_index;
                if (window_push && effect) begin
                    history_retire(item);
                    state = item * HISTORY + history_newest[item];
                    current_present[item] = history_present[state];
                    current_value[item] = history_value[state];
                end else if (window_push) begin
                    history_drop(item);
                end
            end else if (window_kind == WINDOW_CLEAR) begin
                for (item = window_table * POOL; item < window_table * POOL + POOL; item = item + 1) begin
                    if (clear_pushed[item] && effect)
                        history_retire(item);
                    else if (clear_pushed[item])
                        history_drop(item);
                    clear_pushed[item] = 1'b0;
                    if (effect)
                        current_present[item] = 1'b0;
                end
                if (effect)
                    forget_table(window_table);
            end else if (window_kind == WINDOW_CTRL && window_push) begin
                if (effect) begin
                    geneve_to[(geneve_newest + HISTORY - 1) % HISTORY] = $realtime;
                    geneve_model = geneve_history[geneve_newest];
                end else begin
                    geneve_to[geneve_newest] = -1.0;
                    geneve_newest = (geneve_newest + HISTORY - 1) % HISTORY;
                end
            end
            if (window_kind != WINDOW_NONE && window_error) begin
                error_open[window_table] = 1'b0;
                error_until[window_table] = $realtime;
            end
            window_kind = WINDOW_NONE;
        end
    endtask

    function is_mapped;
        input [11:0] address;
        reg [11:0] word;
        begin
            word = address & 12'hFFC;
            is_mapped = word == REG_ID || word == REG_STATUS || word == REG_KEY || word == REG_VALUE
                || word == REG_CMD || word == REG_CMD_RESULT || word == REG_SEARCH_VALUE || word == REG_CTRL
                || (word >= REG_SEED && word <= REG_SEED + 12'h00C) || word == REG_INJECT
                || word == REG_STASH_COUNT || word == REG_ERROR_LOG
                || (word >= REG_COUNTERS && word <= REG_COUNTERS + 12'h01C) || word == REG_COUNTER_CLEAR;
        end
    endfunction

    function is_local;
        input [11:0] address;
        reg [11:0] word;
        begin
            word = address & 12'hFFC;
            is_local = word == REG_ID || word == REG_STATUS || word == REG_KEY || word == REG_VALUE || !is_mapped(word);
        end
    endfunction

    // Drive one APB transfer on falling edges and sample it on rising edges. The
    // master drops the transfer when apb_presetn falls.
    reg apb_fresh;

    task serve_apb_transfer;
        input write;
        input [11:0] address;
        input [31:0] data;
        reg done;
        begin
            apb_aborted = 1'b0;
            apb_error = 1'b0;
            apb_read_data = 32'h0;
            apb_waits = 0;
            if (apb_fresh)
                @(negedge apb_pclk);
            if (!apb_presetn) begin
                apb_aborted = 1'b1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
            end else begin
                apb_started = apb_started + 1;
                apb_start_time = $realtime;
                open_window;
                apb_psel = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite = write;
                apb_paddr = address;
                apb_pwdata = data;
                @(posedge apb_pclk);
                if (!apb_presetn)
                    apb_aborted = 1'b1;
                done = apb_aborted;
                if (!done) begin
                    @(negedge apb_pclk);
                    apb_penable = 1'b1;
                end
                while (!done) begin
                    @(posedge apb_pclk);
                    if (!apb_presetn) begin
                        apb_aborted = 1'b1;
                        done = 1'b1;
                    end else if (apb_pready) begin
                        apb_read_data = apb_prdata;
                        apb_error = apb_pslverr;
                        done = 1'b1;
                    end else begin
                        apb_waits = apb_waits + 1;
                        if (apb_waits > APB_LIMIT) begin
                            $display("ERROR %0t: APB %0s of %h not completed within %0d cycles",
                                     $time, write ? "write" : "read", address, APB_LIMIT);
                            note_error;
                            apb_aborted = 1'b1;
                            done = 1'b1;
                        end
                    end
                end
            end
            apb_end_time = $realtime;
        end
    endtask

    // Check the end of an access that must succeed
    task check_access;
        input write;
        input [11:0] address;
        begin
            if (!tolerant) begin
                if (apb_aborted || apb_error) begin
                    $display("ERROR %0t: APB %s of %h ended with pslverr %b aborted %b",
                             $time, write ? "write" : "read", address, apb_error, apb_aborted);
                    note_error;
                end
                if (is_local(address) && apb_waits != 0) begin
                    $display("ERROR %0t: APB access to local register %h waited %0d cycles", $time, address, apb_waits);
                    note_error;
                end
            end
        end
    endtask

    task serve_reg_write;
        input [11:0] address;
        input [31:0] data;
        begin
            apb_transfer(1'b1, address, data);
            check_access(1'b1, address);
        end
    endtask

    task serve_reg_read;
        input [11:0] address;
        begin
            apb_transfer(1'b0, address, 32'h0);
            check_access(1'b0, address);
        end
    endtask

    task serve_read_expect;
        input [11:0] address;
        input [31:0] expected;
        input [31:0] mask;
        begin
            serve_reg_read(address);
            if (!tolerant && !apb_error && !apb_aborted && ((apb_read_data ^ expected) & mask) != 32'h0) begin
                $display("ERROR %0t: register %h reads %h, expected %h (mask %h)", $time, address, apb_read_data, expected, mask);
                note_error;
            end
        end
    endtask

    // Read CMD_RESULT and check its sequence
    reg result_ok;

    task serve_read_result;
        begin
            serve_reg_read(REG_CMD_RESULT);
            result_ok = !apb_aborted && !apb_error;
            result_word = apb_read_data;
            result_status = apb_read_data[3:0];
            result_in_stash = apb_read_data[4];
            result_way = apb_read_data[9:8];
            result_slot = apb_read_data[11:10];
            result_bucket = apb_read_data[19:12];
            result_kicks = apb_read_data[23:20];
            result_sequence = apb_read_data[31:24];
            if (!tolerant && sequence_known && result_sequence != sequence_model) begin
                $display("ERROR %0t: CMD_RESULT sequence %0d, expected %0d", $time, result_sequence, sequence_model);
                note_error;
            end
        end
    endtask

    task check_status;
        input [3:0] expected;
        input [8*12-1:0] what;
        begin
            if (!tolerant && result_status != expected) begin
                $display("ERROR %0t: %0s: CMD_RESULT status %0d, expected %0d (word %h)", $time, what, result_status, expected, result_word);
                note_error;
            end
        end
    endtask

    function [3:0] free_slots;
        input integer table_index;
        input [10:0] place;
        integer slot;
        begin
            free_slots = 4'h0;
            for (slot = 0; slot < 4; slot = slot + 1)
                if (owner[bucket_index(table_index, place) * 4 + slot] == -1)
                    free_slots[slot] = 1'b1;
        end
    endfunction

    // A table command on the bus, setting command_clean when its outcome can be checked
    reg command_clean;

    task serve_table_command;
        input integer op;
        input integer table_index;
        integer epoch;
        begin
            epoch = reset_epoch;
            unknown_table = stage_table;
            unknown_index = stage_index;
            if (op == OP_DELETE)
                retry_possible[table_index] = 1'b1;
            apb_transfer(1'b1, REG_CMD, {23'h0, table_index[0], 5'h0, op[2:0]});
            command_clean = 1'b0;
            if (reset_epoch != epoch) begin
                window_kind = WINDOW_NONE;
            end else if (apb_aborted) begin
                // An APB reset cut the transfer, so the outcome is resolved later
                unknown_pushed = window_push;
                window_kind = WINDOW_NONE;
                sequence_known = 1'b0;
                model_exact[table_index] = 1'b0;
            end else if (apb_error) begin
                if (!tolerant) begin
                    $display("ERROR %0t: command %0d on table %0d ended with pslverr", $time, op, table_index);
                    note_error;
                end
                close_window(1'b0);
            end else begin
                close_window(1'b1);
                command_clean = 1'b1;
                sequence_model = sequence_model + 1;
                if (op == OP_CLEAR && reset_epoch == epoch)
                    retry_possible[table_index] = 1'b0;
            end
        end
    endtask

    // Insert, moving kicks_low to kicks_high entries (-1 for any number)
    task serve_table_insert;
        input integer table_index;
        input integer index;
        input [31:0] value;
        input integer kicks_low;
        input integer kicks_high;
        integer item;
        integer predicted;
        integer way_expected;
        integer flips;
        integer target;
        reg [31:0] key;
        reg [10:0] place0;
        reg [10:0] place1;
        reg [10:0] place;
        reg [3:0] allowed;
        reg was_present;
        reg was_in_stash;
        integer epoch;
        integer written_way;
        integer written_slot;
        begin
            epoch = reset_epoch;
            item = table_index * POOL + index;
            key = pool_key[item];
            value = value & value_mask(table_index);
            serve_reg_write(REG_KEY, key);
            serve_reg_write(REG_VALUE, value);
            place0 = place_of(table_index, 0, key);
            place1 = place_of(table_index, 1, key);
            flips = (inject_model[31] && inject_model[16] == table_index[0]) ? flip_class(inject_model) : 0;
            was_present = current_present[item];
            was_in_stash = place_way[item] == 2;

            // Predict the outcome
            predicted = 0;
            way_expected = -1;
            allowed = 4'h0;
            if (was_present) begin
                predicted = STATUS_REPLACED;
                if (model_exact[table_index] && place_way[item] >= 0 && place_way[item] < 2) begin
                    way_expected = place_way[item];
                    allowed[place_slot[item]] = 1'b1;
                end
            end else if (model_exact[table_index]) begin
                if (free_slots(table_index, place0) != 4'h0) begin
                    predicted = STATUS_INSERTED;
                    way_expected = 0;
                    allowed = free_slots(table_index, place0);
                end else if (free_slots(table_index, place1) != 4'h0) begin
                    predicted = STATUS_INSERTED;
                    way_expected = 1;
                    allowed = free_slots(table_index, place1);
                end else if (stash_model[table_index] < 8) begin
                    predicted = STATUS_INSERTED;
                end else begin
                    predicted = STATUS_FULL;
                end
            end

            stage_kind = WINDOW_KEY;
            stage_table = table_index;
            stage_index = index;
            stage_present = (predicted == STATUS_FULL) ? was_present : (flips != 2 || was_in_stash);
            stage_value = (predicted == STATUS_FULL) ? current_value[item] : value;
            stage_error = bad_seen[table_index] || flips != 0;
            unknown_value = stage_value;
            serve_table_command(OP_INSERT, table_index);
            if (command_clean && skip_results) begin
                if (!was_present)
                    model_exact[table_index] = 1'b0;
            end else if (command_clean) begin
                serve_read_result;
                if (!result_ok || reset_epoch != epoch) begin
                    if (reset_epoch == epoch)
                        model_exact[table_index] = 1'b0;
                end else begin
                if (predicted != 0)
                    check_status(predicted, "insert");
                else if (result_status != STATUS_INSERTED && result_status != STATUS_FULL)
                    check_status(STATUS_INSERTED, "insert");
                if (result_status == STATUS_FULL && predicted == 0) begin
                    current_present[item] = was_present;
                    current_value[item] = 32'h0;
                end

                // Check where the key went, unless the write made it uncorrectable
                if (way_expected >= 0 && !was_in_stash && flips != 2
                    && (result_status == STATUS_INSERTED || result_status == STATUS_REPLACED)) begin
                    place = way_expected ? place1 : place0;
                    if (result_in_stash || result_way != way_expected || result_bucket != place[7:0] || !allowed[result_slot]) begin
                        $display("ERROR %0t: insert of %h: stash %b way %0d bucket %h slot %0d, expected way %0d bucket %h slots %b",
                                 $time, key, result_in_stash, result_way, result_bucket, result_slot, way_expected, place[7:0], allowed);
                        note_error;
                    end
                end
                if (was_in_stash && model_exact[table_index] && result_status == STATUS_REPLACED && !result_in_stash) begin
                    $display("ERROR %0t: replace of %h held in the stash reports in_stash 0", $time, key);
                    note_error;
                end
                if (kicks_low >= 0 && (result_kicks < kicks_low || result_kicks > kicks_high)) begin
                    $display("ERROR %0t: insert of %h moved %0d entries, expected %0d to %0d", $time, key, result_kicks, kicks_low, kicks_high);
                    note_error;
                end
                if (kicks_low < 0 && predicted == STATUS_INSERTED && way_expected >= 0 && result_kicks != 0) begin
                    $display("ERROR %0t: insert of %h into a free slot moved %0d entries", $time, key, result_kicks);
                    note_error;
                end

                // Record the placement
                if (result_status == STATUS_INSERTED || result_status == STATUS_REPLACED) begin
                    if (inject_model[31] && inject_model[16] == table_index[0])
                        inject_model[31] = 1'b0;
                    if (result_kicks != 0 || (predicted == STATUS_INSERTED && way_expected < 0)) begin
                        model_exact[table_index] = 1'b0;
                    end else if (!result_in_stash && model_exact[table_index]) begin
                        // Take the slot that the bench knows when the write was made uncorrectable
                        written_way = result_way;
                        written_slot = result_slot;
                        if (flips == 2) begin
                            written_way = way_expected;
                            written_slot = 0;
                            while (!allowed[written_slot] && written_slot < 3)
                                written_slot = written_slot + 1;
                        end
                        place = written_way ? place1 : place0;
                        target = bucket_index(table_index, place);
                        owner[target * 4 + written_slot] = index;
                        place_way[item] = written_way;
                        place_slot[item] = written_slot;
                        bad_mask[target][written_slot] = 1'b0;
                        corrected_mask[target][written_slot] = 1'b0;
                        if (flips == 1) begin
                            corrected_mask[target][written_slot] = 1'b1;
                            corrected_seen[table_index] = 1'b1;
                        end
                        if (flips == 2) begin
                            bad_mask[target][written_slot] = 1'b1;
                            bad_seen[table_index] = 1'b1;
                            owner[target * 4 + written_slot] = -1;
                            place_way[item] = -1;
                        end
                    end
                end

                // After a relocation, search the key and compare its place with the one reported
                if (result_status == STATUS_INSERTED && result_kicks != 0 && !tolerant && flips == 0
                    && !bad_seen[table_index] && !skip_results)
                    check_relocated_place(table_index, index);
                end
            end
        end
    endtask

    // A relocated key is where the insert reported it. A key in a bucket moves
    // only by a later insert's kick, so the search that follows must find it in
    // the same way, bucket and slot. A key in the stash can leave it only by a
    // background retry, which only a delete queues.
    task check_relocated_place;
        input integer table_index;
        input integer index;
        reg [31:0] key;
        reg [10:0] place;
        reg claim_in_stash;
        integer claim_way;
        integer claim_slot;
        integer claim_bucket;
        integer epoch;
        reg [31:0] saved_word;
        reg searched;
        begin
            epoch = reset_epoch;
            key = pool_key[table_index * POOL + index];
            claim_in_stash = result_in_stash;
            claim_way = result_way;
            claim_slot = result_slot;
            claim_bucket = result_bucket;
            if (!claim_in_stash) begin
                place = place_of(table_index, claim_way, key);
                if (claim_way > 1 || claim_bucket != place[7:0]) begin
                    $display("ERROR %0t: relocating insert of %h reports way %0d bucket %h, the key hashes to bucket %h there",
                             $time, key, claim_way, claim_bucket, place[7:0]);
                    note_error;
                end
            end
            saved_word = result_word;
            serve_table_search(table_index, index);
            searched = command_clean && result_ok && reset_epoch == epoch && !tolerant;

            // Give the caller the insert's result again
            result_word = saved_word;
            result_status = saved_word[3:0];
            result_in_stash = saved_word[4];
            result_way = saved_word[9:8];
            result_slot = saved_word[11:10];
            result_bucket = saved_word[19:12];
            result_kicks = saved_word[23:20];
            result_sequence = saved_word[31:24];
            if (searched) begin
                placement_checks = placement_checks + 1;
                if (!search_found) begin
                    $display("ERROR %0t: relocating insert of %h reported status %0d, a search then misses the key", $time, key, STATUS_INSERTED);
                    note_error;
                end else if (!claim_in_stash && (search_in_stash || search_way != claim_way || search_slot != claim_slot)) begin
                    $display("ERROR %0t: relocating insert of %h reports way %0d slot %0d, a search then finds stash %b way %0d slot %0d",
                             $time, key, claim_way, claim_slot, search_in_stash, search_way, search_slot);
                    note_error;
                end else if (claim_in_stash && !search_in_stash && !retry_possible[table_index]) begin
                    $display("ERROR %0t: relocating insert of %h reports the stash, a search then finds way %0d slot %0d with no retry queued",
                             $time, key, search_way, search_slot);
                    note_error;
                end else if (claim_in_stash && (claim_way != 0 || claim_slot != 0 || claim_bucket != 0)) begin
                    $display("ERROR %0t: relocating insert of %h reports the stash with way %0d slot %0d bucket %h, expected zeros",
                             $time, key, claim_way, claim_slot, claim_bucket);
                    note_error;
                end
            end
        end
    endtask

    task serve_table_delete;
        input integer table_index;
        input integer index;
        integer item;
        integer target;
        reg [31:0] key;
        reg was_present;
        begin
            item = table_index * POOL + index;
            key = pool_key[item];
            serve_reg_write(REG_KEY, key);
            was_present = current_present[item];
            stage_kind = WINDOW_KEY;
            stage_table = table_index;
            stage_index = index;
            stage_present = 1'b0;
            stage_value = 32'h0;
            stage_error = bad_seen[table_index];
            unknown_value = 32'h0;
            serve_table_command(OP_DELETE, table_index);
            if (command_clean) begin
                serve_read_result;
                check_status(was_present ? STATUS_DELETED : STATUS_NOT_FOUND, "delete");
                if (was_present && model_exact[table_index]) begin
                    if (place_way[item] == 2) begin
                        stash_model[table_index] = stash_model[table_index] - 1;
                    end else if (place_way[item] >= 0) begin
                        target = bucket_index(table_index, place_of(table_index, place_way[item], key));
                        owner[target * 4 + place_slot[item]] = -1;
                    end
                end
                place_way[item] = -1;
                if (stash_model[table_index] != 0)
                    model_exact[table_index] = 1'b0;
            end
        end
    endtask

    // Search, leaving the place found in search_* for the caller
    task serve_table_search;
        input integer table_index;
        input integer index;
        integer item;
        reg [31:0] key;
        reg [10:0] place;
        begin
            item = table_index * POOL + index;
            key = pool_key[item];
            serve_reg_write(REG_KEY, key);
            stage_kind = WINDOW_NONE;
            serve_table_command(OP_SEARCH, table_index);
            search_found = 1'b0;
            search_in_stash = 1'b0;
            search_way = -1;
            search_slot = -1;
            if (command_clean) begin
                serve_read_result;
                serve_reg_read(REG_SEARCH_VALUE);
                search_word = apb_read_data;
                check_status(current_present[item] ? STATUS_FOUND : STATUS_NOT_FOUND, "search");
                if (!tolerant && search_word != (current_present[item] ? current_value[item] : 32'h0)) begin
                    $display("ERROR %0t: search of %h: SEARCH_VALUE %h, expected %h", $time, key, search_word,
                             current_present[item] ? current_value[item] : 32'h0);
                    note_error;
                end
                if (result_status == STATUS_FOUND) begin
                    search_found = 1'b1;
                    search_in_stash = result_in_stash;
                    search_way = result_way;
                    search_slot = result_slot;
                    place = place_of(table_index, result_way, key);
                    if (!result_in_stash && (result_way > 1 || result_bucket != place[7:0])) begin
                        $display("ERROR %0t: search of %h reports way %0d bucket %h, the key hashes to bucket %h there",
                                 $time, key, result_way, result_bucket, place[7:0]);
                        note_error;
                    end
                    if (model_exact[table_index] && place_way[item] >= 0
                        && (result_in_stash != (place_way[item] == 2)
                            || (!result_in_stash && (result_way != place_way[item] || result_slot != place_slot[item])))) begin
                        $display("ERROR %0t: search of %h reports stash %b way %0d slot %0d, the key was placed at way %0d slot %0d",
                                 $time, key, result_in_stash, result_way, result_slot, place_way[item], place_slot[item]);
                        note_error;
                    end
                end
            end
        end
    endtask

    task serve_table_clear;
        input integer table_index;
        begin
            stage_kind = WINDOW_CLEAR;
            stage_table = table_index;
            stage_error = bad_seen[table_index];
            serve_table_command(OP_CLEAR, table_index);
            if (command_clean) begin
                serve_read_result;
                check_status(STATUS_CLEARED, "clear");
            end
        end
    endtask

    task serve_seed_write;
        input integer table_index;
        input integer way;
        input [31:0] value;
        begin
            stage_kind = WINDOW_CLEAR;
            stage_table = table_index;
            stage_error = bad_seen[table_index];
            serve_reg_write(REG_SEED + table_index * 8 + way * 4, value);
            if (!apb_error && !apb_aborted) begin
                close_window(1'b1);
                seed_model[table_index * 2 + way] = value;
                sequence_model = sequence_model + 1;
            end else begin
                close_window(1'b0);
            end
            serve_read_result;
        end
    endtask

    task serve_ctrl_write;
        input [31:0] value;
        begin
            stage_kind = WINDOW_CTRL;
            stage_table = 0;
            stage_value = value;
            stage_error = 1'b0;
            serve_reg_write(REG_CTRL, value);
            if (!apb_error && !apb_aborted) begin
                close_window(1'b1);
                sequence_model = sequence_model + 1;
            end else begin
                close_window(1'b0);
            end
        end
    endtask

    task serve_inject_write;
        input [31:0] value;
        begin
            serve_reg_write(REG_INJECT, value);
            inject_model = value & 32'h80017F7F;
        end
    endtask

    // Read STASH_COUNT of one table
    integer stash_seen;

    task serve_read_stash;
        input integer table_index;
        begin
            serve_reg_read(REG_STASH_COUNT);
            stash_seen = table_index ? apb_read_data[11:8] : apb_read_data[3:0];
        end
    endtask

    task serve_poll_stash;
        input integer table_index;
        input integer expected;
        integer tries;
        begin
            serve_read_stash(table_index);
            tries = 1;
            while (stash_seen != expected && tries < 40) begin
                repeat (20) @(posedge clk);
                serve_read_stash(table_index);
                tries = tries + 1;
            end
            if (stash_seen != expected) begin
                $display("ERROR %0t: STASH_COUNT of table %0d stays %0d, expected %0d", $time, table_index, stash_seen, expected);
                note_error;
            end
        end
    endtask

    // Find every present key of a table and rebuild the placement
    task serve_resync;
        input integer table_index;
        integer index;
        integer item;
        integer target;
        integer residents;
        reg [10:0] place;
        begin
            model_exact[table_index] = 1'b0;
            for (item = table_index * 8192; item < table_index * 8192 + 8192; item = item + 1)
                owner[item] = -1;
            residents = 0;
            for (index = 0; index < POOL; index = index + 1) begin
                item = table_index * POOL + index;
                place_way[item] = -1;
                if (current_present[item]) begin
                    serve_table_search(table_index, index);
                    if (search_found && search_in_stash) begin
                        place_way[item] = 2;
                        residents = residents + 1;
                    end else if (search_found) begin
                        place = place_of(table_index, search_way, pool_key[item]);
                        target = bucket_index(table_index, place) * 4 + search_slot;
                        if (owner[target] != -1) begin
                            $display("ERROR %0t: keys %h and %h both reported in way %0d bucket %h slot %0d", $time,
                                     pool_key[item], pool_key[table_index * POOL + owner[target]], search_way, place[7:0], search_slot);
                            note_error;
                        end
                        owner[target] = index;
                        place_way[item] = search_way;
                        place_slot[item] = search_slot;
                    end
                end
            end
            stash_model[table_index] = residents;
            model_exact[table_index] = 1'b1;
            serve_read_stash(table_index);
            if (stash_seen != residents) begin
                $display("ERROR %0t: STASH_COUNT of table %0d is %0d, searches find %0d keys in the stash", $time, table_index, stash_seen, residents);
                note_error;
            end
        end
    endtask

    task serve_counter_clear;
        begin
            serve_reg_write(REG_COUNTER_CLEAR, $urandom);
            seen_lookups[0] = 0;
            seen_lookups[1] = 0;
            seen_hits[0] = 0;
            seen_hits[1] = 0;
            seen_errors[0] = 0;
            seen_errors[1] = 0;
            counters_known = 1'b1;
        end
    endtask

    // Compare the counters with the results seen at the ports, after the lookups have drained
    task serve_check_counters;
        integer table_index;
        begin
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                if (counters_known) begin
                    serve_read_expect(REG_COUNTERS + table_index * 16, seen_lookups[table_index], 32'hFFFFFFFF);
                    serve_read_expect(REG_COUNTERS + table_index * 16 + 4, seen_hits[table_index], 32'hFFFFFFFF);
                    serve_read_expect(REG_COUNTERS + table_index * 16 + 12, seen_errors[table_index], 32'hFFFFFFFF);
                end
                if (!corrected_seen[table_index])
                    serve_read_expect(REG_COUNTERS + table_index * 16 + 8, 32'h0, 32'hFFFFFFFF);
            end
            if (!bad_seen[0] && !bad_seen[1])
                serve_read_expect(REG_ERROR_LOG, 32'h0, 32'hFFFFFFFF);
        end
    endtask

    task serve_expect_error;
        input write;
        input [11:0] address;
        input at_once;
        begin
            apb_transfer(write, address, $urandom);
            if (!apb_error || apb_aborted) begin
                $display("ERROR %0t: APB %s of %h completed without pslverr", $time, write ? "write" : "read", address);
                note_error;
            end
            if (at_once && apb_waits != 0) begin
                $display("ERROR %0t: APB %s of %h waited %0d cycles before pslverr", $time, write ? "write" : "read", address, apb_waits);
                note_error;
            end
        end
    endtask


    // Check the registers after a core reset, its clear and a drain
    task serve_check_reset_values;
        integer index;
        begin
            serve_read_expect(REG_STATUS, 32'h1, 32'h3);
            serve_read_expect(REG_CMD_RESULT, 32'h0, 32'hFFFFFFFF);
            serve_read_expect(REG_SEARCH_VALUE, 32'h0, 32'hFFFFFFFF);
            serve_read_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF);
            for (index = 0; index < 4; index = index + 1)
                serve_read_expect(REG_SEED + index * 4, SEED_RESET, 32'hFFFFFFFF);
            serve_read_expect(REG_INJECT, 32'h0, 32'hFFFFFFFF);
            serve_read_expect(REG_STASH_COUNT, 32'h0, 32'hFFFFFFFF);
            serve_read_expect(REG_ERROR_LOG, 32'h0, 32'hFFFFFFFF);
            serve_check_counters;
        end
    endtask

    task serve_wait_core_ready;
        integer waited;
        integer tries;
        begin
            waited = 0;
            while ((clearing || !rst_n) && waited < 3000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            serve_reg_read(REG_STATUS);
            tries = 1;
            while (!apb_read_data[0] && tries < 10) begin
                serve_reg_read(REG_STATUS);
                tries = tries + 1;
            end
            if (!apb_read_data[0]) begin
                $display("ERROR %0t: STATUS.core_ready stays 0 after the clear", $time);
                note_error;
            end
        end
    endtask


    // Resolve a command cut by an APB reset with a search of its key
    task serve_resolve_unknown;
        input [7:0] sequence_before;
        input integer commands_after;
        reg ran;
        reg [7:0] sequence_expected;
        integer item;
        begin
            item = unknown_table * POOL + unknown_index;
            serve_reg_write(REG_KEY, pool_key[item]);
            serve_table_command(OP_SEARCH, unknown_table);
            serve_read_result;
            serve_reg_read(REG_SEARCH_VALUE);
            ran = result_status == STATUS_FOUND;
            if (ran && apb_read_data != unknown_value) begin
                $display("ERROR %0t: key %h found with %h after an APB reset, written value %h", $time, pool_key[item], apb_read_data, unknown_value);
                note_error;
            end
            sequence_expected = sequence_before + ran + commands_after + 1;
            if (result_sequence != sequence_expected) begin
                $display("ERROR %0t: sequence %0d after an APB reset, expected %0d (cut command %s)", $time,
                         result_sequence, sequence_expected, ran ? "ran" : "did not run");
                note_error;
            end
            sequence_model = result_sequence;
            sequence_known = 1'b1;
            if (unknown_pushed && ran)
                history_retire(item);
            else if (unknown_pushed)
                history_drop(item);
            current_present[item] = ran;
            current_value[item] = ran ? unknown_value : 32'h0;
        end
    endtask

    task serve_expect_counters;
        input integer table_index;
        input integer lookups;
        input integer hits;
        input integer corrected;
        input integer uncorrectable;
        begin
            serve_read_expect(REG_COUNTERS + table_index * 16, lookups, 32'hFFFFFFFF);
            serve_read_expect(REG_COUNTERS + table_index * 16 + 4, hits, 32'hFFFFFFFF);
            serve_read_expect(REG_COUNTERS + table_index * 16 + 8, corrected, 32'hFFFFFFFF);
            serve_read_expect(REG_COUNTERS + table_index * 16 + 12, uncorrectable, 32'hFFFFFFFF);
        end
    endtask

    // Requests to the command process, so that each command is built once
    integer call_code;
    integer call_posted = 0;
    integer call_served = 0;
    integer call_int [0:4];
    reg [31:0] call_word [0:2];

    task call;
        input integer code;
        begin
            call_code = code;
            call_posted = call_posted + 1;
            wait (call_served == call_posted);
        end
    endtask

    task reg_write;
        input [11:0] address;
        input [31:0] data;
        begin
            call_word[0] = address;
            call_word[1] = data;
            call(0);
        end
    endtask

    task reg_read;
        input [11:0] address;
        begin
            call_word[0] = address;
            call(1);
        end
    endtask

    task read_expect;
        input [11:0] address;
        input [31:0] expected;
        input [31:0] mask;
        begin
            call_word[0] = address;
            call_word[1] = expected;
            call_word[2] = mask;
            call(2);
        end
    endtask

    task read_result;
        begin
            call(3);
        end
    endtask

    task table_command;
        input integer op;
        input integer table_index;
        begin
            call_int[0] = op;
            call_int[1] = table_index;
            call(4);
        end
    endtask

    task table_insert;
        input integer table_index;
        input integer index;
        input [31:0] value;
        input integer kicks_low;
        input integer kicks_high;
        begin
            call_int[0] = table_index;
            call_int[1] = index;
            call_word[0] = value;
            call_int[2] = kicks_low;
            call_int[3] = kicks_high;
            call(5);
        end
    endtask

    task table_delete;
        input integer table_index;
        input integer index;
        begin
            call_int[0] = table_index;
            call_int[1] = index;
            call(6);
        end
    endtask

    task table_search;
        input integer table_index;
        input integer index;
        begin
            call_int[0] = table_index;
            call_int[1] = index;
            call(7);
        end
    endtask

    task table_clear;
        input integer table_index;
        begin
            call_int[0] = table_index;
            call(8);
        end
    endtask

    task seed_write;
        input integer table_index;
        input integer way;
        input [31:0] value;
        begin
            call_int[0] = table_index;
            call_int[1] = way;
            call_word[0] = value;
            call(9);
        end
    endtask

    task ctrl_write;
        input [31:0] value;
        begin
            call_word[0] = value;
            call(10);
        end
    endtask

    task inject_write;
        input [31:0] value;
        begin
            call_word[0] = value;
            call(11);
        end
    endtask

    task read_stash;
        input integer table_index;
        begin
            call_int[0] = table_index;
            call(12);
        end
    endtask

    task poll_stash;
        input integer table_index;
        input integer expected;
        begin
            call_int[0] = table_index;
            call_int[1] = expected;
            call(13);
        end
    endtask

    task resync;
        input integer table_index;
        begin
            call_int[0] = table_index;
            call(14);
        end
    endtask

    task counter_clear;
        begin
            call(15);
        end
    endtask

    task check_counters;
        begin
            call(16);
        end
    endtask

    task expect_error;
        input write;
        input [11:0] address;
        input at_once;
        begin
            call_int[0] = write;
            call_word[0] = address;
            call_int[1] = at_once;
            call(17);
        end
    endtask

    task check_reset_values;
        begin
            call(18);
        end
    endtask

    task wait_core_ready;
        begin
            call(19);
        end
    endtask

    task resolve_unknown;
        input [7:0] sequence_before;
        input integer commands_after;
        begin
            call_word[0] = sequence_before;
            call_int[0] = commands_after;
            call(20);
        end
    endtask

    task expect_counters;
        input integer table_index;
        input integer lookups;
        input integer hits;
        input integer corrected;
        input integer uncorrectable;
        begin
            call_int[0] = table_index;
            call_int[1] = lookups;
            call_int[2] = hits;
            call_int[3] = corrected;
            call_int[4] = uncorrectable;
            call(21);
        end
    endtask

    always begin : command_process
        wait (call_served != call_posted);
        case (call_code)
            0: serve_reg_write(call_word[0], call_word[1]);
            1: serve_reg_read(call_word[0]);
            2: serve_read_expect(call_word[0], call_word[1], call_word[2]);
            3: serve_read_result;
            4: serve_table_command(call_int[0], call_int[1]);
            5: serve_table_insert(call_int[0], call_int[1], call_word[0], call_int[2], call_int[3]);
            6: serve_table_delete(call_int[0], call_int[1]);
            7: serve_table_search(call_int[0], call_int[1]);
            8: serve_table_clear(call_int[0]);
            9: serve_seed_write(call_int[0], call_int[1], call_word[0]);
            10: serve_ctrl_write(call_word[0]);
            11: serve_inject_write(call_word[0]);
            12: serve_read_stash(call_int[0]);
            13: serve_poll_stash(call_int[0], call_int[1]);
            14: serve_resync(call_int[0]);
            15: serve_counter_clear;
            16: serve_check_counters;
            17: serve_expect_error(call_int[0], call_word[0], call_int[1]);
            18: serve_check_reset_values;
            19: serve_wait_core_ready;
            20: serve_resolve_unknown(call_word[0], call_int[0]);
            21: serve_expect_counters(call_int[0], call_int[1], call_int[2], call_int[3], call_int[4]);
            default: $display("ERROR: unknown bench call %0d", call_code);
        endcase
        call_served = call_served + 1;
    end

    // Requests to the APB master process
    integer apb_posted = 0;
    integer apb_served = 0;
    reg apb_request_write;
    reg [11:0] apb_request_address;
    reg [31:0] apb_request_data;

    task apb_transfer;
        input write;
        input [11:0] address;
        input [31:0] data;
        begin
            apb_request_write = write;
            apb_request_address = address;
            apb_request_data = data;
            apb_posted = apb_posted + 1;
            wait (apb_served == apb_posted);
        end
    endtask

    // A transfer that is waiting at the falling edge after the last one follows it at once
    always begin : apb_master
        apb_fresh = 1'b0;
        if (apb_served == apb_posted) begin
            wait (apb_served != apb_posted);
            apb_fresh = 1'b1;
        end
        serve_apb_transfer(apb_request_write, apb_request_address, apb_request_data);
        apb_served = apb_served + 1;
        @(negedge apb_pclk);
        if (apb_served == apb_posted) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    end

    // Traffic tasks
    task phase;
        input [8*64-1:0] name;
        begin
            $display("%0t: %0s: %0s", $time, test_name, name);
        end
    endtask

    task traffic;
        input integer port;
        input integer mode;
        input integer valid;
        input integer ready;
        input integer miss;
        begin
            traffic_mode[port] = mode;
            valid_percent[port] = valid;
            ready_percent[port] = ready;
            miss_percent[port] = miss;
        end
    endtask

    task traffic_all;
        input integer valid;
        input integer ready;
        input integer miss;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1)
                traffic(port, MODE_RANDOM, valid, ready, miss);
        end
    endtask

    task use_range;
        input integer table_index;
        input integer low;
        input integer high;
        begin
            range_low[table_index] = low;
            range_high[table_index] = high;
            hot_count[table_index] = 0;
        end
    endtask

    task hot_add;
        input integer table_index;
        input integer handle;
        begin
            if (hot_count[table_index] < HOT_MAX) begin
                hot_list[table_index * HOT_MAX + hot_count[table_index]] = handle;
                hot_count[table_index] = hot_count[table_index] + 1;
            end
        end
    endtask

    task hot_range;
        input integer table_index;
        input integer low;
        input integer high;
        integer handle;
        begin
            for (handle = low; handle < high; handle = handle + 1)
                hot_add(table_index, handle);
        end
    endtask

    // Stop offering lookups and wait for every result
    task drain;
        integer port;
        integer waited;
        reg busy;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                traffic_mode[port] = MODE_IDLE;
                ready_percent[port] = 100;
            end
            waited = 0;
            busy = 1'b1;
            while (busy && waited < 3000) begin
                @(posedge clk);
                waited = waited + 1;
                busy = req_valid != 4'h0 || fifo_count[0] != 0 || fifo_count[1] != 0
                    || fifo_count[2] != 0 || fifo_count[3] != 0;
            end
            if (busy) begin
                $display("ERROR %0t: lookups not answered after 3000 cycles (outstanding %0d %0d %0d %0d, valid %b)",
                         $time, fifo_count[0], fifo_count[1], fifo_count[2], fifo_count[3], req_valid);
                note_error;
            end
            repeat (2) @(posedge clk);
        end
    endtask

    task list_clear;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                list_count[port] = 0;
                list_next[port] = 0;
            end
        end
    endtask

    task list_add;
        input integer port;
        input integer handle;
        input integer kind;
        begin
            if (list_count[port] < LIST_MAX) begin
                list_handle[port * LIST_MAX + list_count[port]] = handle;
                list_aux[port * LIST_MAX + list_count[port]] = kind;
                list_count[port] = list_count[port] + 1;
            end
        end
    endtask

    task run_lists;
        input integer ready;
        integer port;
        integer waited;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                if (list_count[port] > 0)
                    traffic(port, MODE_LIST, 100, ready, 0);
            end
            waited = 0;
            while ((list_next[0] < list_count[0] || list_next[1] < list_count[1] || list_next[2] < list_count[2]
                    || list_next[3] < list_count[3]) && waited < 20000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            drain;
            list_clear;
        end
    endtask

    // Lookups of one key on one port, count times
    task lookups_of;
        input integer port;
        input integer handle;
        input integer count;
        integer index;
        begin
            list_clear;
            for (index = 0; index < count; index = index + 1)
                list_add(port, handle, index % 3);
            run_lists(100);
        end
    endtask

    task fill;
        input integer table_index;
        input integer low;
        input integer high;
        integer index;
        begin
            for (index = low; index < high; index = index + 1)
                table_insert(table_index, index, $urandom, -1, -1);
        end
    endtask



    // Drop rst_n between two edges and hold it low for whole clk cycles
    task core_reset_pulse;
        input integer low_cycles;
        begin
            @(posedge clk);
            #((50 + $urandom % (clk_high_ps + clk_low_ps - 100)) / 1000.0);
            rst_n = 1'b0;
            #(low_cycles * (clk_high_ps + clk_low_ps) / 1000.0);
            rst_n = 1'b1;
        end
    endtask

    task apb_reset_pulse;
        input integer low_cycles;
        begin
            @(posedge apb_pclk);
            #((500 + $urandom % 9000) / 1000.0);
            apb_presetn = 1'b0;
            #(low_cycles * 10.0);
            apb_presetn = 1'b1;
        end
    endtask

    // Bucket reads with a corrected slot for one lookup
    function integer corrected_reads;
        input integer table_index;
        input integer handle;
        reg [31:0] key;
        begin
            key = handle_key(table_index, handle);
            corrected_reads = (corrected_mask[bucket_index(table_index, place_of(table_index, 0, key))] != 4'h0)
                + (corrected_mask[bucket_index(table_index, place_of(table_index, 1, key))] != 4'h0);
        end
    endfunction

    task test_lookup;
        integer port;
        integer index;
        integer table_index;
        integer count;
        integer earlier [0:3];
        integer after [0:3];
        reg [10:0] place;
        begin
            phase("fill both tables under traffic");
            use_range(0, 0, 32);
            use_range(1, 0, 32);
            traffic_all(50, 80, 30);
            fill(0, 0, 32);
            fill(1, 0, 32);
            drain;

            phase("hits and misses on every port");
            list_clear;
            for (port = 0; port < 4; port = port + 1) begin
                for (index = 0; index < 32; index = index + 1)
                    list_add(port, index, index % 3);
                for (index = 0; index < 12; index = index + 1)
                    list_add(port, POOL + index * 7 + port, 3);
            end
            run_lists(100);

            phase("Geneve headers");
            ctrl_write(32'h1);
            read_expect(REG_CTRL, 32'h1, 32'h1);
            list_clear;
            for (index = 0; index < 36; index = index + 1) begin
                list_add(0, (index < 32) ? index : POOL + index, 0);
                list_add(1, (index < 32) ? 31 - index : POOL + 40 + index, 0);
            end
            run_lists(100);
            ctrl_write(32'h0);

            phase("headers while CTRL changes");
            traffic_all(100, 100, 20);
            ctrl_write(32'h1);
            repeat (50) @(posedge clk);
            ctrl_write(32'h0);
            drain;

            phase("random traffic with stalls");
            traffic_all(100, 70, 30);
            repeat (1500) @(posedge clk);
            drain;

            phase("both ports on one bank");
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                hot_count[table_index] = 0;
                count = 0;
                for (index = 32; index < 512 && count < 16; index = index + 1) begin
                    place = place_of(table_index, 0, pool_key[table_index * POOL + index]);
                    if (place[9:8] == 2'd2) begin
                        table_insert(table_index, index, $urandom, 0, 0);
                        hot_add(table_index, index);
                        count = count + 1;
                    end
                end
            end
            traffic_all(100, 100, 0);
            repeat (100) @(posedge clk);
            for (port = 0; port < 4; port = port + 1)
                earlier[port] = port_accepts[port];
            repeat (1000) @(posedge clk);
            for (port = 0; port < 4; port = port + 1) begin
                after[port] = port_accepts[port] - earlier[port];
                if (after[port] < 400) begin
                    $display("ERROR %0t: %s took %0d lookups in 1000 cycles while sharing its bank", $time, port_name(port), after[port]);
                    note_error;
                end
            end
            $display("%0t: lookups in 1000 cycles on one bank: tx0 %0d tx1 %0d rx0 %0d rx1 %0d", $time, after[0], after[1], after[2], after[3]);
            drain;

            phase("back-pressure on tx1 and rx0");
            use_range(0, 0, 32);
            use_range(1, 0, 32);
            traffic(0, MODE_RANDOM, 100, 100, 20);
            traffic(1, MODE_RANDOM, 100, 0, 20);
            traffic(2, MODE_RANDOM, 100, 0, 20);
            traffic(3, MODE_RANDOM, 100, 100, 20);
            for (port = 0; port < 4; port = port + 1)
                earlier[port] = port_accepts[port];
            repeat (500) @(posedge clk);
            for (port = 0; port < 4; port = port + 1)
                after[port] = port_accepts[port];
            repeat (100) @(posedge clk);
            for (port = 0; port < 4; port = port + 1) begin
                if ((port == 0 || port == 3) && port_accepts[port] - earlier[port] < 480) begin
                    $display("ERROR %0t: %s took %0d lookups in 600 cycles while another port was stalled", $time,
                             port_name(port), port_accepts[port] - earlier[port]);
                    note_error;
                end
                if ((port == 1 || port == 2) && (port_accepts[port] - earlier[port] > 64 || port_accepts[port] != after[port])) begin
                    $display("ERROR %0t: %s took %0d lookups with rsp_ready low (%0d in the last 100 cycles)", $time,
                             port_name(port), port_accepts[port] - earlier[port], port_accepts[port] - after[port]);
                    note_error;
                end
            end
            $display("%0t: lookups in 600 cycles with tx1 and rx0 stalled: tx0 %0d tx1 %0d rx0 %0d rx1 %0d", $time,
                     port_accepts[0] - earlier[0], port_accepts[1] - earlier[1], port_accepts[2] - earlier[2], port_accepts[3] - earlier[3]);
            drain;

            phase("random traffic with random rsp_ready");
            traffic_all(70, 40, 30);
            repeat (1500) @(posedge clk);
            drain;
            check_counters;
        end
    endtask

    task test_same_key;
        integer port;
        integer earlier [0:3];
        integer rate [0:1];
        integer table_index;
        begin
            phase("one key on both ports of each direction");
            table_insert(0, 0, $urandom, 0, 0);
            table_insert(1, 0, $urandom, 0, 0);
            hot_count[0] = 0;
            hot_count[1] = 0;
            hot_add(0, 0);
            hot_add(1, 0);
            traffic_all(100, 100, 0);
            repeat (200) @(posedge clk);
            for (port = 0; port < 4; port = port + 1)
                earlier[port] = port_accepts[port];
            window_accepts[0] = 0;
            window_accepts[1] = 0;
            window_on = 1'b1;
            repeat (2000) @(posedge clk);
            window_on = 1'b0;
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                rate[table_index] = window_accepts[table_index] / 2;
                if (rate[table_index] < 950) begin
                    $display("ERROR %0t: %0s rate with one key is %0d per 1000 cycles, the specification gives one per cycle",
                             $time, table_index ? "RX" : "TX", rate[table_index]);
                    note_error;
                end
            end
            for (port = 0; port < 4; port = port + 1) begin
                if (port_accepts[port] - earlier[port] < 800) begin
                    $display("ERROR %0t: %s took %0d of 2000 cycles with one key on both ports", $time, port_name(port),
                             port_accepts[port] - earlier[port]);
                    note_error;
                end
            end
            $display("%0t: one key on both ports: TX %0d RX %0d lookups per 1000 cycles (tx0 %0d tx1 %0d rx0 %0d rx1 %0d)",
                     $time, rate[0], rate[1], port_accepts[0] - earlier[0], port_accepts[1] - earlier[1],
                     port_accepts[2] - earlier[2], port_accepts[3] - earlier[3]);

            phase("one key with commands on it");
            table_insert(0, 0, $urandom, 0, 0);
            table_insert(1, 0, $urandom, 0, 0);
            table_delete(0, 0);
            table_delete(1, 0);
            table_insert(0, 0, $urandom, 0, 0);
            table_insert(1, 0, $urandom, 0, 0);
            table_search(0, 0);
            table_search(1, 0);

            phase("one key with random rsp_ready");
            traffic(1, MODE_RANDOM, 100, 50, 0);
            traffic(3, MODE_RANDOM, 100, 50, 0);
            repeat (600) @(posedge clk);

            phase("one missing key on both ports");
            hot_count[0] = 0;
            hot_count[1] = 0;
            hot_add(0, POOL + 3);
            hot_add(1, POOL + 3);
            traffic_all(100, 100, 0);
            repeat (500) @(posedge clk);
            drain;
            check_counters;
        end
    endtask

    task test_update;
        integer table_index;
        integer index;
        reg resident_flag;
        begin
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                hot_count[table_index] = 0;
                hot_range(table_index, KICK_SET, KICK_SET + 9);
                hot_range(table_index, FULL_SET, FULL_SET + 9);
                hot_range(table_index, 0, 8);
            end
            traffic_all(100, 80, 20);
            phase("keys of both tables");
            fill(0, 0, 8);
            fill(1, 0, 8);
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                $display("%0t: %0s: %0s table", $time, test_name, table_index ? "RX" : "TX");

                phase("insert, replace, search and delete");
                table_insert(table_index, KICK_SET + 1, $urandom, 0, 0);
                table_insert(table_index, KICK_SET + 1, $urandom, 0, 0);
                table_search(table_index, KICK_SET + 1);
                table_delete(table_index, KICK_SET + 1);
                table_search(table_index, KICK_SET + 1);
                table_delete(table_index, KICK_SET + 1);

                phase("way 1 after a full way 0 bucket");
                for (index = 1; index < 5; index = index + 1)
                    table_insert(table_index, KICK_SET + index, $urandom, 0, 0);
                table_insert(table_index, KICK_SET + 5, $urandom, 0, 0);
                table_search(table_index, KICK_SET + 5);
                table_insert(table_index, KICK_SET + 5, $urandom, 0, 0);
                table_delete(table_index, KICK_SET + 2);
                table_insert(table_index, KICK_SET + 6, $urandom, 0, 0);
                for (index = 0; index < 9; index = index + 1)
                    table_search(table_index, KICK_SET + index);

                phase("table clear");
                table_clear(table_index);
                read_stash(table_index);
                if (stash_seen != 0) begin
                    $display("ERROR %0t: STASH_COUNT %0d after a clear", $time, stash_seen);
                    note_error;
                end

                phase("seed writes clear their table");
                fill(table_index, 0, 8);
                seed_write(table_index, 1, $urandom);
                read_expect(REG_SEED + table_index * 8 + 4, seed_model[table_index * 2 + 1], 32'hFFFFFFFF);
                fill(table_index, 0, 8);
                seed_write(table_index, 0, $urandom);
                read_expect(REG_SEED + table_index * 8, seed_model[table_index * 2], 32'hFFFFFFFF);
                fill(table_index, 0, 8);
                for (index = 0; index < 8; index = index + 1)
                    table_search(table_index, index);
                seed_write(table_index, 0, SEED_RESET);
                seed_write(table_index, 1, SEED_RESET);

                phase("stash count after nine keys in one bucket pair");
                for (index = 0; index < 8; index = index + 1)
                    table_insert(table_index, FULL_SET + index, $urandom, 0, 0);
                table_insert(table_index, FULL_SET + 8, $urandom, 15, 15);
                resident_flag = result_in_stash;
                resync(table_index);
                if (stash_model[table_index] != 1 || resident_flag != (place_way[table_index * POOL + FULL_SET + 8] == 2)) begin
                    $display("ERROR %0t: nine keys in one bucket pair: %0d residents, insert in_stash %b, key in stash %b", $time,
                             stash_model[table_index], resident_flag, place_way[table_index * POOL + FULL_SET + 8] == 2);
                    note_error;
                end
                table_clear(table_index);
                read_stash(table_index);
                if (stash_seen != 0) begin
                    $display("ERROR %0t: STASH_COUNT %0d after a clear", $time, stash_seen);
                    note_error;
                end

                phase("kick chain between banks 2 and 5 with no lookups in flight");
                drain;
                kick_between_banks(table_index);
                traffic_all(100, 80, 20);
                fill(table_index, 0, 8);
            end
            drain;
            check_counters;
        end
    endtask

    // Pool index of the key that the bench placed in a slot, -1 when free
    function integer owner_of;
        input integer table_index;
        input [10:0] place;
        input integer slot;
        begin
            owner_of = owner[bucket_index(table_index, place) * 4 + slot];
        end
    endfunction

    // Nine keys that share a way 0 bucket in bank 2 and a way 1 bucket in bank 5.
    // With no lookup pending, each kick's write goes out while the read of the
    // victim's other bucket is still in its partition.
    task kick_between_banks;
        input integer table_index;
        integer index;
        integer way;
        integer kept;
        integer gone;
        reg [31:0] origin;
        reg [10:0] place [0:1];
        reg fits;
        begin
            find_kernel(table_index, 20'hFFFFF, 0);
            fits = 1'b0;
            while (!fits) begin
                origin = $urandom & key_mask(table_index);
                place[0] = place_of(table_index, 0, origin);
                place[1] = place_of(table_index, 1, origin);
                fits = place[0][9:8] == 2'd2 && place[1][9:8] == 2'd1
                    && free_slots(table_index, place[0]) == 4'hF && free_slots(table_index, place[1]) == 4'hF;
                for (index = 0; index < 9; index = index + 1)
                    if (key_taken(table_index, origin ^ span_both(index)))
                        fits = 1'b0;
            end
            for (index = 0; index < 9; index = index + 1)
                pool_key[table_index * POOL + PAIR_SET + index] = origin ^ span_both(index);
            for (index = 0; index < 8; index = index + 1)
                table_insert(table_index, PAIR_SET + index, $urandom, 0, 0);
            table_insert(table_index, PAIR_SET + 8, $urandom, 15, 15);
            resync(table_index);

            // Search the key of slot 0, then delete the key of slot 2, in each way
            for (way = 0; way < 2; way = way + 1) begin
                kept = owner_of(table_index, place[way], 0);
                gone = owner_of(table_index, place[way], 2);
                if (kept < 0 || gone < 0) begin
                    $display("ERROR %0t: way %0d bucket %h not full after a kick chain", $time, way, place[way][7:0]);
                    note_error;
                end else begin
                    table_search(table_index, kept);
                    table_delete(table_index, gone);
                end
                poll_stash(table_index, 0);
                resync(table_index);
            end

            // Look up all nine keys on both ports
            list_clear;
            for (index = 0; index < 9; index = index + 1) begin
                list_add(table_index * 2, PAIR_SET + index, index % 3);
                list_add(table_index * 2 + 1, PAIR_SET + 8 - index, index % 3);
            end
            run_lists(100);
            table_clear(table_index);
        end
    endtask

    // Nine keys of one bucket pair, then replace and delete of the resident
    task relocation_nine;
        input integer table_index;
        integer index;
        integer item;
        integer resident;
        integer victim;
        reg resident_flag;
        begin
            table_clear(table_index);
            for (index = 0; index < 8; index = index + 1)
                table_insert(table_index, FULL_SET + index, $urandom, 0, 0);
            table_insert(table_index, FULL_SET + 8, $urandom, 15, 15);
            resident_flag = result_in_stash;
            resync(table_index);
            if (stash_model[table_index] != 1 || resident_flag != (place_way[table_index * POOL + FULL_SET + 8] == 2)) begin
                $display("ERROR %0t: nine keys in one bucket pair: %0d residents, insert in_stash %b", $time,
                         stash_model[table_index], resident_flag);
                note_error;
            end

            phase("commands beside a resident that cannot be placed");
            table_search(table_index, FULL_SET + 8);
            table_insert(table_index, 100, $urandom, 0, 0);
            table_search(table_index, 100);
            table_delete(table_index, 100);
            ctrl_write(32'h0);
            reg_read(REG_COUNTERS);
            read_stash(table_index);

            phase("replace and delete the resident");
            resident = -1;
            for (index = 0; index < 9; index = index + 1)
                if (place_way[table_index * POOL + FULL_SET + index] == 2)
                    resident = FULL_SET + index;
            if (resident >= 0) begin
                table_insert(table_index, resident, $urandom, 0, 0);
                table_delete(table_index, resident);
                poll_stash(table_index, 0);
                resync(table_index);
            end

            phase("a freed slot takes the resident");
            table_insert(table_index, FULL_SET + 9, $urandom, 15, 15);
            resync(table_index);
            victim = -1;
            for (index = 0; index < 10; index = index + 1) begin
                item = table_index * POOL + FULL_SET + index;
                if (current_present[item] && place_way[item] == 0)
                    victim = FULL_SET + index;
            end
            if (victim >= 0) begin
                table_delete(table_index, victim);
                poll_stash(table_index, 0);
                resync(table_index);
            end
        end
    endtask

    // Residents, deletes of half of the keys, then an empty stash
    task relocation_spill;
        input integer table_index;
        integer index;
        begin
            table_clear(table_index);
            for (index = 0; index < 8; index = index + 1)
                table_insert(table_index, SPILL_SET + index, $urandom, 0, 0);
            for (index = 8; index < 11; index = index + 1) begin
                table_insert(table_index, SPILL_SET + index, $urandom, 15, 15);
                check_status(STATUS_INSERTED, "kick chain");
            end
            resync(table_index);
            if (stash_model[table_index] != 3) begin
                $display("ERROR %0t: eleven keys in one bucket pair leave %0d residents, expected 3", $time, stash_model[table_index]);
                note_error;
            end
            for (index = 0; index < 6; index = index + 1)
                table_delete(table_index, SPILL_SET + index);
            poll_stash(table_index, 0);
            resync(table_index);
        end
    endtask

    // A kick whose victim finds room in its other bucket
    task relocation_kick;
        input integer table_index;
        integer index;
        begin
            for (index = 1; index < 9; index = index + 1)
                table_insert(table_index, KICK_SET + index, $urandom, 0, 0);
            table_insert(table_index, KICK_SET, $urandom, 1, 2);
            check_status(STATUS_INSERTED, "kick");
            if (result_in_stash) begin
                $display("ERROR %0t: a kick with room for its victim left the new key in the stash", $time);
                note_error;
            end
            poll_stash(table_index, 0);
            resync(table_index);
        end
    endtask

    // A kick chain of two steps that ends in a free slot. The four keys P of
    // N's way 0 bucket A share way 1 bucket E. E holds four keys Q whose way 0
    // bucket D has one free slot, and N's way 1 bucket B holds four keys S that
    // share A and B with N. N takes A's victim slot, that victim takes E's
    // victim slot, and E's victim settles in D, so N stays in A, the stash ends
    // empty and the insert reports N in way 0 of bucket A after two kicks.
    task kick_chain_settle;
        input integer table_index;
        integer index;
        reg [31:0] key_n;
        reg [31:0] key_p;
        reg [31:0] key_q;
        reg [10:0] place_a;
        reg [10:0] place_b;
        reg [10:0] place_d;
        reg [10:0] place_e;
        reg fits;
        begin
            table_clear(table_index);
            find_kernel(table_index, 20'hFFFFF, 0);
            find_kernel(table_index, 20'h003FF, 1);
            find_kernel(table_index, 20'hFFC00, 2);
            fits = 1'b0;
            while (!fits) begin
                key_n = $urandom & key_mask(table_index);
                key_p = key_n ^ span_way0($urandom);
                key_q = key_p ^ span_way1($urandom);
                place_a = place_of(table_index, 0, key_n);
                place_b = place_of(table_index, 1, key_n);
                place_d = place_of(table_index, 0, key_q);
                place_e = place_of(table_index, 1, key_p);
                fits = place_d != place_a && place_e != place_b && !key_taken(table_index, key_n);
                for (index = 0; index < 8; index = index + 1)
                    if (key_taken(table_index, key_q ^ span_both(index))
                        || (index < 4 && key_taken(table_index, key_p ^ span_both(index)))
                        || (index < 4 && key_taken(table_index, key_n ^ span_both(index + 1))))
                        fits = 1'b0;
            end
            for (index = 0; index < 8; index = index + 1)
                pool_key[table_index * POOL + CHAIN_SET + index] = key_q ^ span_both(index);
            for (index = 0; index < 4; index = index + 1) begin
                pool_key[table_index * POOL + CHAIN_SET + 8 + index] = key_p ^ span_both(index);
                pool_key[table_index * POOL + CHAIN_SET + 12 + index] = key_n ^ span_both(index + 1);
            end
            pool_key[table_index * POOL + CHAIN_SET + 16] = key_n;

            // Q fills D and then E, and one slot of D is freed; the retry pass
            // of the delete ends within 1,000 cycles with no command after it
            for (index = 0; index < 8; index = index + 1)
                table_insert(table_index, CHAIN_SET + index, $urandom, 0, 0);
            table_delete(table_index, CHAIN_SET);
            repeat (1100) @(posedge clk);
            retry_possible[table_index] = 1'b0;

            // P fills A, and S fills B
            for (index = 8; index < 16; index = index + 1)
                table_insert(table_index, CHAIN_SET + index, $urandom, 0, 0);
            table_insert(table_index, CHAIN_SET + 16, $urandom, 2, 2);
            check_status(STATUS_INSERTED, "kick chain");
            if (result_status == STATUS_INSERTED
                && (result_in_stash || result_way != 0 || result_bucket != place_a[7:0])) begin
                $display("ERROR %0t: two kicks that end in a free slot: insert of %h reports stash %b way %0d bucket %h, expected way 0 bucket %h",
                         $time, key_n, result_in_stash, result_way, result_bucket, place_a[7:0]);
                note_error;
            end
            read_stash(table_index);
            if (stash_seen != 0) begin
                $display("ERROR %0t: two kicks that end in a free slot leave STASH_COUNT %0d, expected 0", $time, stash_seen);
                note_error;
            end
            table_clear(table_index);
        end
    endtask

    // A full stash: the seventeenth key of a bucket pair fails
    task relocation_full;
        integer index;
        integer victim;
        begin
            table_clear(0);
            for (index = 0; index < 8; index = index + 1)
                table_insert(0, FULL_SET + index, $urandom, 0, 0);
            for (index = 8; index < 14; index = index + 1) begin
                table_insert(0, FULL_SET + index, $urandom, 15, 15);
                check_status(STATUS_INSERTED, "kick chain");
            end
            table_insert(0, FULL_SET + 14, $urandom, 15, 15);
            check_status(STATUS_INSERTED, "kick chain");
            table_insert(0, FULL_SET + 15, $urandom, 1, 1);
            check_status(STATUS_INSERTED, "last entry");
            resync(0);
            if (stash_model[0] != 8) begin
                $display("ERROR %0t: sixteen keys in one bucket pair leave %0d residents, expected 8", $time, stash_model[0]);
                note_error;
            end
            table_insert(0, FULL_SET + 16, $urandom, 0, 0);
            victim = -1;
            for (index = 0; index < 16; index = index + 1)
                if (place_way[FULL_SET + index] == 1)
                    victim = FULL_SET + index;
            if (victim < 0)
                victim = FULL_SET;
            table_delete(0, victim);
            poll_stash(0, 7);
            resync(0);
            table_insert(0, FULL_SET + 16, $urandom, 1, 1);
            check_status(STATUS_INSERTED, "last entry");
            resync(0);
            table_clear(0);
            poll_stash(0, 0);
        end
    endtask

    task relocation_traffic;
        input integer held_port;
        begin
            traffic_all(100, 100, 10);
            traffic(held_port, MODE_RANDOM, 100, 0, 10);
        end
    endtask

    task test_relocation;
        integer table_index;
        begin
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                hot_count[table_index] = 0;
                hot_range(table_index, FULL_SET, FULL_SET + 17);
                hot_range(table_index, SPILL_SET, SPILL_SET + 11);
                hot_range(table_index, KICK_SET, KICK_SET + 9);
                hot_add(table_index, 100);
            end
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                $display("%0t: %0s: %0s table", $time, test_name, table_index ? "RX" : "TX");
                phase("nine keys in one bucket pair, tx1 stalled");
                relocation_traffic(1);
                relocation_nine(table_index);
                drain;
                phase("residents and deletes of half, rx0 stalled");
                relocation_traffic(2);
                relocation_spill(table_index);
                drain;
                phase("a later kick succeeds, tx0 stalled");
                relocation_traffic(0);
                relocation_kick(table_index);
                drain;
                phase("two kicks that end in a free slot");
                kick_chain_settle(table_index);
                drain;
            end
            phase("a full stash, rx1 stalled");
            relocation_traffic(3);
            relocation_full;
            drain;
            check_counters;
        end
    endtask

    // Expected ERROR_LOG for a slot of one table
    function [31:0] log_word;
        input integer table_index;
        input [10:0] place;
        input integer slot;
        begin
            log_word = 32'h80000000 | (table_index << 16) | (place[10:8] << 12) | (place[7:0] << 2) | slot;
        end
    endfunction

    function [31:0] inject_word;
        input integer table_index;
        input integer enable0;
        input integer position0;
        input integer enable1;
        input integer position1;
        begin
            inject_word = 32'h80000000 | (table_index << 16) | (position1 << 9) | (enable1 << 8) | (position0 << 1) | enable0;
        end
    endfunction

    // Key already held by a bench list of its table
    function key_taken;
        input integer table_index;
        input [31:0] key;
        integer other;
        begin
            key_taken = 1'b0;
            for (other = 0; other < POOL; other = other + 1)
                if (pool_key[table_index * POOL + other] == key)
                    key_taken = 1'b1;
            for (other = 0; other < ABSENT; other = other + 1)
                if (absent_key[table_index * ABSENT + other] == key)
                    key_taken = 1'b1;
        end
    endfunction

    function integer lowest_bad;
        input [3:0] mask;
        begin
            lowest_bad = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
        end
    endfunction

    // Insert a key with two flipped bits and check the log of its first lookup
    task log_one_error;
        input integer table_index;
        input integer index;
        input integer way;
        integer position;
        integer other;
        reg [10:0] place;
        begin
            position = $urandom % 64;
            other = (position + 1 + $urandom % 63) % 64;
            inject_write(inject_word(table_index, 1, position, 1, other));
            table_insert(table_index, index, $urandom, 0, 0);
            place = place_of(table_index, way, pool_key[table_index * POOL + index]);
            lookups_of(table_index * 2 + $urandom % 2, index, 1);
            if (!quiet)
                $display("%0t: %0s: error in way %0d bank %0d bucket %h", $time, test_name, way, place[10:8], place[7:0]);
            read_expect(REG_ERROR_LOG, log_word(table_index, place, lowest_bad(bad_mask[bucket_index(table_index, place)])),
                        32'hFFFFFFFF);
            reg_write(REG_ERROR_LOG, 32'h0);
        end
    endtask

    // Key of a new bench entry at a given place, found by trial
    reg [31:0] trial_key;
    reg trial_found;

    task find_way0_key;
        input integer table_index;
        input [10:0] target;
        integer tries;
        reg [10:0] place1;
        begin
            trial_found = 1'b0;
            tries = 0;
            while (!trial_found && tries < 200000) begin
                trial_key = $urandom & key_mask(table_index);
                if (place_of(table_index, 0, trial_key) == target) begin
                    place1 = place_of(table_index, 1, trial_key);
                    if (bad_mask[bucket_index(table_index, place1)] == 4'h0 && free_slots(table_index, target) != 4'h0
                        && !key_taken(table_index, trial_key))
                        trial_found = 1'b1;
                end
                tries = tries + 1;
            end
        end
    endtask

    // Same way 0 bucket as origin, given way 1 place
    task find_way1_key;
        input integer table_index;
        input [31:0] origin;
        input [10:0] target;
        integer tries;
        begin
            trial_found = 1'b0;
            tries = 0;
            while (!trial_found && tries < 200000) begin
                trial_key = origin ^ span_way0($urandom);
                if (place_of(table_index, 1, trial_key) == target && !key_taken(table_index, trial_key))
                    trial_found = 1'b1;
                tries = tries + 1;
            end
        end
    endtask

    // Errors in every bank of one table, at a random bucket and at its complement,
    // so that every bucket bit of every bank is logged as 0 and as 1
    task error_log_sweep;
        input integer table_index;
        integer bank;
        integer pattern;
        integer index;
        reg [31:0] origin;
        reg [10:0] full_place;
        reg [10:0] target;
        reg [7:0] bucket;
        begin
            table_clear(table_index);
            reg_write(REG_ERROR_LOG, 32'h0);
            find_kernel(table_index, 20'h003FF, 1);

            // Fill one way 0 bucket, so that keys that share it go to way 1
            origin = $urandom & key_mask(table_index);
            full_place = place_of(table_index, 0, origin);
            for (index = 0; index < 4; index = index + 1) begin
                trial_key = origin ^ span_way0($urandom);
                while (key_taken(table_index, trial_key))
                    trial_key = origin ^ span_way0($urandom);
                pool_key[table_index * POOL + LOG_SET + index] = trial_key;
                table_insert(table_index, LOG_SET + index, $urandom, 0, 0);
            end

            // Log an error in each way 1 bank
            index = 4;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                bucket = $urandom;
                for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
                    target = {1'b1, bank[1:0], pattern ? ~bucket : bucket};
                    find_way1_key(table_index, origin, target);
                    if (!trial_found) begin
                        $display("ERROR %0t: no bench key found for way 1 bank %0d bucket %h", $time, bank, target[7:0]);
                        note_error;
                    end else begin
                        pool_key[table_index * POOL + LOG_SET + index] = trial_key;
                        log_one_error(table_index, LOG_SET + index, 1);
                    end
                    index = index + 1;
                end
            end

            // Log an error in each way 0 bank, away from the full bucket
            for (bank = 0; bank < 4; bank = bank + 1) begin
                bucket = $urandom;
                while ({1'b0, bank[1:0], bucket} == full_place || {1'b0, bank[1:0], ~bucket} == full_place)
                    bucket = $urandom;
                for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
                    target = {1'b0, bank[1:0], pattern ? ~bucket : bucket};
                    find_way0_key(table_index, target);
                    if (!trial_found) begin
                        $display("ERROR %0t: no bench key found for way 0 bank %0d bucket %h", $time, bank, target[7:0]);
                        note_error;
                    end else begin
                        pool_key[table_index * POOL + LOG_SET + index] = trial_key;
                        log_one_error(table_index, LOG_SET + index, 0);
                    end
                    index = index + 1;
                end
            end
        end
    endtask

    // Results with and without errors on both ports of a table, with rsp_ready often low
    task errors_under_stalls;
        input integer table_index;
        integer index;
        integer port;
        begin
            list_clear;
            for (port = table_index * 2; port < table_index * 2 + 2; port = port + 1)
                for (index = 0; index < 48; index = index + 1)
                    list_add(port, (index % 3 == 2) ? LOG_SET + $urandom % 4 : LOG_SET + 4 + $urandom % 16, index % 3);
            run_lists(30);
        end
    endtask

    task test_errors;
        integer table_index;
        integer port;
        integer position;
        integer other;
        integer index;
        reg [10:0] place;
        reg [31:0] first_log;
        reg [31:0] second_log;
        begin
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                port = table_index * 2;
                $display("%0t: %0s: %0s table", $time, test_name, table_index ? "RX" : "TX");
                table_clear(table_index);
                counter_clear;
                reg_write(REG_ERROR_LOG, 32'h0);
                expect_counters(table_index, 0, 0, 0, 0);

                phase("single-bit error is corrected");
                position = $urandom % 64;
                inject_write(inject_word(table_index, 1, position, 0, 0));
                read_expect(REG_INJECT, inject_model, 32'h80017F7F);
                table_insert(table_index, 700, $urandom, 0, 0);
                read_expect(REG_INJECT, inject_model, 32'h80017F7F);
                counter_clear;
                lookups_of(port, 700, 8);
                expect_counters(table_index, 8, 8, 8 * corrected_reads(table_index, 700), 0);
                table_search(table_index, 700);
                reg_read(REG_COUNTERS + table_index * 16 + 8);
                if (apb_read_data < 9) begin
                    $display("ERROR %0t: a search of a bucket with a corrected slot left the counter at %0d", $time, apb_read_data);
                    note_error;
                end

                phase("double-bit error is detected and logged");
                position = $urandom % 64;
                other = (position + 1 + $urandom % 63) % 64;
                inject_write(inject_word(table_index, 1, position, 1, other));
                table_insert(table_index, 701, $urandom, 0, 0);
                place = place_of(table_index, 0, pool_key[table_index * POOL + 701]);
                counter_clear;
                lookups_of(port, 701, 4);
                expect_counters(table_index, 4, 0, 4 * corrected_reads(table_index, 701), 4);
                read_expect(REG_ERROR_LOG, log_word(table_index, place, 0), 32'hFFFFFFFC);
                first_log = apb_read_data;
                lookups_of(port, 700, 2);
                read_expect(REG_ERROR_LOG, first_log, 32'hFFFFFFFF);
                reg_write(REG_ERROR_LOG, $urandom);
                read_expect(REG_ERROR_LOG, 32'h0, 32'hFFFFFFFF);
                lookups_of(port, 701, 1);
                read_expect(REG_ERROR_LOG, first_log, 32'hFFFFFFFF);
                table_search(table_index, 701);

                phase("the first error stays in the log");
                inject_write(inject_word(table_index, 1, other, 1, position));
                table_insert(table_index, 702, $urandom, 0, 0);
                place = place_of(table_index, 0, pool_key[table_index * POOL + 702]);
                reg_write(REG_ERROR_LOG, 32'h0);
                lookups_of(port, 702, 1);
                read_expect(REG_ERROR_LOG, log_word(table_index, place, 0), 32'hFFFFFFFC);
                second_log = apb_read_data;
                lookups_of(port, 701, 1);
                read_expect(REG_ERROR_LOG, second_log, 32'hFFFFFFFF);
                reg_write(REG_ERROR_LOG, 32'h0);

                phase("the same bit flipped twice");
                inject_write(inject_word(table_index, 1, position, 1, position));
                table_insert(table_index, 703, $urandom, 0, 0);
                counter_clear;
                lookups_of(port, 703, 4);
                expect_counters(table_index, 4, 4, 4 * corrected_reads(table_index, 703), 0);

                phase("injection waits for a write of its own table");
                inject_write(inject_word(1 - table_index, 1, position, 0, 0));
                table_insert(table_index, 704, $urandom, 0, 0);
                read_expect(REG_INJECT, inject_model, 32'h80017F7F);
                counter_clear;
                lookups_of(port, 704, 2);
                expect_counters(table_index, 2, 2, 2 * corrected_reads(table_index, 704), 0);
                inject_write(inject_word(table_index, 1, position, 0, 0));
                table_clear(table_index);
                read_expect(REG_INJECT, inject_model, 32'h80017F7F);
                inject_write(32'h0);

                phase("an uncorrectable slot is free for an insert");
                for (index = 1; index < 9; index = index + 1)
                    table_insert(table_index, FAULT_SET + index, $urandom, 0, 0);
                inject_write(inject_word(table_index, 1, position, 1, other));
                table_insert(table_index, FAULT_SET + 2, $urandom, 0, 0);
                list_clear;
                for (index = 1; index < 9; index = index + 1)
                    list_add(port, FAULT_SET + index, 0);
                run_lists(100);
                table_insert(table_index, FAULT_SET, $urandom, 0, 0);
                list_clear;
                for (index = 0; index < 9; index = index + 1) begin
                    list_add(port, FAULT_SET + index, 0);
                    list_add(port + 1, FAULT_SET + 8 - index, 1);
                end
                run_lists(100);
                resync(table_index);

                phase("a logged error in every bank, at complementary buckets");
                error_log_sweep(table_index);

                phase("uncorrectable results under back-pressure");
                errors_under_stalls(table_index);

                phase("counter clear");
                counter_clear;
                for (index = 0; index < 8; index = index + 1)
                    read_expect(REG_COUNTERS + index * 4, 32'h0, 32'hFFFFFFFF);
            end
            check_counters;
        end
    endtask

    task test_apb;
        integer index;
        reg [31:0] value;
        reg [31:0] earlier;
        reg [11:0] address;
        begin
            phase("identifier and status");
            read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
            read_expect(REG_STATUS, 32'h1, 32'h3);
            for (index = 1; index < 4; index = index + 1)
                read_expect(REG_ID + index, ID_VALUE, 32'hFFFFFFFF);

            phase("reset values");
            check_reset_values;
            read_expect(REG_KEY, 32'h0, 32'hFFFFFFFF);
            read_expect(REG_VALUE, 32'h0, 32'hFFFFFFFF);

            phase("staging registers");
            value = $urandom;
            reg_write(REG_KEY, value);
            read_expect(REG_KEY, value, 32'hFFFFFFFF);
            reg_write(REG_VALUE + 2, ~value);
            read_expect(REG_VALUE + 1, ~value, 32'hFFFFFFFF);
            read_expect(REG_KEY + 3, value, 32'hFFFFFFFF);

            phase("unknown addresses");
            for (index = 0; index < 14; index = index + 1) begin
                case (index)
                    0: address = 12'h008;
                    1: address = 12'h00C;
                    2: address = 12'h028;
                    3: address = 12'h02C;
                    4: address = 12'h04C;
                    5: address = 12'h074;
                    6: address = 12'h078;
                    7: address = 12'h07C;
                    8: address = 12'h080;
                    9: address = 12'h100;
                    10: address = 12'h450;
                    11: address = 12'h818;
                    12: address = 12'hFFC;
                    default: address = 12'h02E;
                endcase
                expect_error(1'b0, address, 1'b1);
                expect_error(1'b1, address, 1'b1);
            end

            phase("writes to read-only registers");
            for (index = 0; index < 13; index = index + 1) begin
                case (index)
                    0: address = REG_ID;
                    1: address = REG_STATUS;
                    2: address = REG_CMD_RESULT;
                    3: address = REG_SEARCH_VALUE;
                    4: address = REG_STASH_COUNT;
                    default: address = REG_COUNTERS + (index - 5) * 4;
                endcase
                reg_read(address);
                earlier = apb_read_data;
                expect_error(1'b1, address, 1'b0);
                read_expect(address, earlier, 32'hFFFFFFFF);
            end

            phase("reads of write-only registers");
            reg_read(REG_COUNTERS);
            earlier = apb_read_data;
            expect_error(1'b0, REG_CMD, 1'b0);
            expect_error(1'b0, REG_COUNTER_CLEAR, 1'b0);
            read_expect(REG_COUNTERS, earlier, 32'hFFFFFFFF);

            phase("invalid command codes");
            reg_write(REG_KEY, pool_key[5]);
            reg_write(REG_VALUE, 32'h00123456);
            read_result;
            for (index = 0; index < 8; index = index + 1) begin
                value = (index % 4 == 0) ? 32'h0 : 32'h4 + index % 4;
                value[8] = index / 4;
                apb_transfer(1'b1, REG_CMD, value);
                if (!apb_error) begin
                    $display("ERROR %0t: CMD write %h completed without pslverr", $time, value);
                    note_error;
                end
            end
            read_result;
            table_search(0, 5);

            phase("control, seeds and injection read back");
            traffic_all(30, 80, 30);
            use_range(0, 0, 16);
            use_range(1, 0, 16);
            ctrl_write(32'h1);
            read_expect(REG_CTRL, 32'h1, 32'h1);
            ctrl_write(32'h0);
            read_expect(REG_CTRL, 32'h0, 32'h1);
            read_result;
            for (index = 0; index < 4; index = index + 1) begin
                value = $urandom;
                seed_write(index / 2, index % 2, value);
                read_expect(REG_SEED + index * 4, value, 32'hFFFFFFFF);
            end
            for (index = 0; index < 4; index = index + 1)
                seed_write(index / 2, index % 2, SEED_RESET);
            value = $urandom & 32'h00017F7F;
            inject_write(value);
            read_expect(REG_INJECT, value, 32'h80017F7F);
            inject_write(value | 32'h80000000);
            read_expect(REG_INJECT, value | 32'h80000000, 32'h80017F7F);
            inject_write(32'h0);
            read_expect(REG_INJECT, 32'h0, 32'h80017F7F);
            reg_write(REG_ERROR_LOG, $urandom);
            read_expect(REG_ERROR_LOG, 32'h0, 32'hFFFFFFFF);

            phase("table commands over the bus");
            fill(0, 0, 8);
            fill(1, 0, 8);
            table_search(0, 3);
            table_search(1, 3);
            read_expect(REG_STATUS, 32'h1, 32'h3);
            drain;
            check_counters;
        end
    endtask

    task test_latency;
        integer port;
        integer start;
        integer waited;
        integer worst;
        integer best;
        begin
            phase("fill");
            fill(0, 0, 16);
            fill(1, 0, 16);
            use_range(0, 0, 32);
            use_range(1, 0, 32);
            worst = 0;
            best = 1000;
            for (port = 0; port < 4; port = port + 1) begin
                phase("one lookup at a time");
                latency_max = 0;
                latency_min = 1000;
                start = port_accepts[port];
                traffic(port, MODE_SINGLE, 100, 100, 20);
                waited = 0;
                while (port_accepts[port] < start + 50 && waited < 5000) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
                drain;
                $display("%0t: %s latency %0d to %0d cycles over %0d lookups", $time, port_name(port), latency_min,
                         latency_max, port_accepts[port] - start);
                if (latency_max > worst)
                    worst = latency_max;
                if (latency_min < best)
                    best = latency_min;
            end
            $display("FIGURE latency_cycles %0d", worst);
            if (worst > 14) begin
                $display("ERROR %0t: latency %0d cycles, the specification's limit is 14", $time, worst);
                note_error;
            end
            check_counters;
        end
    endtask

    task test_workload;
        integer entries;
        integer index;
        integer measured;
        begin
            if (!$value$plusargs("entries=%d", entries))
                entries = 128;
            if (!$value$plusargs("window=%d", measured))
                measured = 3000;
            phase("fill both tables under traffic");
            use_range(0, 0, entries);
            use_range(1, 0, entries);
            traffic_all(60, 100, 30);
            skip_results = 1'b1;
            for (index = 0; index < entries; index = index + 1) begin
                table_insert(0, index, $urandom, -1, -1);
                table_insert(1, index, $urandom, -1, -1);
            end
            skip_results = 1'b0;
            read_result;
            check_status(STATUS_INSERTED, "last insert");

            phase("all four ports every cycle");
            traffic_all(100, 100, 50);
            repeat (300) @(posedge clk);
            window_accepts[0] = 0;
            window_accepts[1] = 0;
            window_on = 1'b1;
            repeat (measured) @(posedge clk);
            window_on = 1'b0;
            $display("FIGURE tx_rate_x1000 %0d", window_accepts[0] * 1000 / measured);
            $display("FIGURE rx_rate_x1000 %0d", window_accepts[1] * 1000 / measured);
            drain;
            check_counters;
            read_result;
        end
    endtask

    reg stop_commands;
    integer sweep_next;

    // Fraction of a clk cycle that keeps an edge of a reset away from clk edges
    function real clk_fraction;
        input integer unused;
        begin
            clk_fraction = (50 + $urandom % (clk_high_ps + clk_low_ps - 100)) / 1000.0;
        end
    endfunction

    // Wait for the APB reset synchronizer to let go, so that the next transfer
    // starts in the first cycle of the released domain
    task apb_settle;
        begin
            wait (apb_presetn);
            @(posedge apb_pclk);
            @(posedge apb_pclk);
        end
    endtask

    // Insert of a long kick chain cut by an APB reset in its access phase
    task cut_long_insert;
        input integer index;
        integer started;
        begin
            started = apb_started;
            fork
                begin
                    tolerant = 1'b1;
                    table_insert(0, index, $urandom, 15, 15);
                    tolerant = 1'b0;
                end
                begin
                    wait (apb_started >= started + 3);
                    repeat (3) @(posedge apb_pclk);
                    #((500 + $urandom % 9000) / 1000.0);
                    apb_presetn = 1'b0;
                    #40.0;
                    apb_presetn = 1'b1;
                end
            join
        end
    endtask

    task resets_events;
        integer index;
        integer iteration;
        integer earlier;
        reg [31:0] kept_key;
        reg [7:0] sequence_before;
        begin
            use_range(0, 0, 24);
            use_range(1, 0, 24);

            phase("core reset in traffic, accesses in the reset and the clear");
            seed_write(0, 1, $urandom);
            fill(0, 0, 8);
            fill(1, 0, 8);
            ctrl_write(32'h1);
            inject_write(32'h00010203);
            kept_key = $urandom;
            reg_write(REG_KEY, kept_key);
            traffic_all(100, 60, 20);
            repeat (100 + $urandom % 200) @(posedge clk);
            @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b0;
            repeat (5) @(posedge apb_pclk);
            expect_error(1'b0, REG_CTRL, 1'b1);
            expect_error(1'b1, REG_SEED, 1'b1);
            @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b1;
            repeat (5) @(posedge apb_pclk);
            expect_error(1'b1, REG_CTRL, 1'b1);
            expect_error(1'b0, REG_COUNTERS, 1'b1);
            wait_core_ready;
            drain;
            check_reset_values;
            read_expect(REG_KEY, kept_key, 32'hFFFFFFFF);
            traffic_all(100, 80, 20);
            fill(0, 0, 4);
            fill(1, 0, 4);
            repeat (200) @(posedge clk);

            phase("core reset of minimum length in traffic");
            traffic_all(100, 50, 20);
            repeat (50 + $urandom % 200) @(posedge clk);
            core_reset_pulse(8);
            repeat (4) @(posedge clk);
            wait_core_ready;
            drain;
            check_reset_values;
            traffic_all(100, 80, 20);
            fill(0, 0, 4);
            fill(1, 0, 4);

            phase("core resets at random points with commands in flight");
            for (iteration = 0; iteration < 3; iteration = iteration + 1) begin
                traffic_all(100, 40 + $urandom % 60, 20);
                stop_commands = 1'b0;
                fork
                    begin
                        tolerant = 1'b1;
                        index = 0;
                        while (!stop_commands) begin
                            table_insert(index % 2, 4 + (index / 2) % 20, $urandom, -1, -1);
                            index = index + 1;
                        end
                        tolerant = 1'b0;
                    end
                    begin
                        repeat (100 + $urandom % 800) @(posedge clk);
                        core_reset_pulse(8 + $urandom % 32);
                        stop_commands = 1'b1;
                    end
                join
                repeat (4) @(posedge clk);
                wait_core_ready;
                drain;
                check_reset_values;
            end

            phase("APB reset of minimum length in traffic");
            traffic_all(100, 70, 20);
            fill(0, 0, 8);
            ctrl_write(32'h1);
            reg_write(REG_KEY, $urandom);
            reg_write(REG_VALUE, $urandom);
            earlier = port_accepts[0] + port_accepts[1] + port_accepts[2] + port_accepts[3];
            @(posedge apb_pclk);
            #((500 + $urandom % 9000) / 1000.0);
            apb_presetn = 1'b0;
            fork
                begin
                    #40.0;
                    apb_presetn = 1'b1;
                end
                begin
                    // Hold a read of ID in its access phase through the reset
                    @(negedge apb_pclk);
                    apb_psel = 1'b1;
                    apb_pwrite = 1'b0;
                    apb_paddr = REG_ID;
                    apb_penable = 1'b0;
                    @(negedge apb_pclk);
                    apb_penable = 1'b1;
                    @(negedge apb_pclk);
                    @(negedge apb_pclk);
                    apb_psel = 1'b0;
                    apb_penable = 1'b0;
                end
            join
            apb_transfer(1'b0, REG_ID, 32'h0);
            if (apb_error || apb_aborted || apb_read_data != ID_VALUE || apb_waits > 3) begin
                $display("ERROR %0t: read of ID right after the APB reset: data %h pslverr %b waits %0d", $time,
                         apb_read_data, apb_error, apb_waits);
                note_error;
            end
            read_expect(REG_KEY, 32'h0, 32'hFFFFFFFF);
            read_expect(REG_VALUE, 32'h0, 32'hFFFFFFFF);
            read_expect(REG_CTRL, 32'h1, 32'h1);
            if (port_accepts[0] + port_accepts[1] + port_accepts[2] + port_accepts[3] < earlier + 100) begin
                $display("ERROR %0t: only %0d lookups taken across an APB reset", $time,
                         port_accepts[0] + port_accepts[1] + port_accepts[2] + port_accepts[3] - earlier);
                note_error;
            end
            ctrl_write(32'h0);
            for (index = 0; index < 8; index = index + 1)
                table_search(0, index);

            phase("APB reset during a long insert, then an insert at once");
            hot_count[0] = 0;
            hot_range(0, FULL_SET, FULL_SET + 11);
            hot_range(0, 300, 304);
            hot_count[1] = 0;
            hot_range(1, 0, 8);
            traffic_all(100, 80, 10);
            table_clear(0);
            for (index = 0; index < 8; index = index + 1)
                table_insert(0, FULL_SET + index, $urandom, 0, 0);
            sequence_before = sequence_model;
            cut_long_insert(FULL_SET + 8);
            apb_settle;
            table_insert(0, 300, $urandom, 0, 0);
            check_status(STATUS_INSERTED, "insert");
            resolve_unknown(sequence_before, 1);
            resync(0);

            phase("APB reset during a long insert, then a CTRL write at once");
            sequence_before = sequence_model;
            cut_long_insert(FULL_SET + 9);
            apb_settle;
            ctrl_write(32'h1);
            read_expect(REG_CTRL, 32'h1, 32'h1);
            resolve_unknown(sequence_before, 1);
            resync(0);
            ctrl_write(32'h0);
            drain;

            phase("both resets of minimum length together");
            use_range(0, 0, 24);
            use_range(1, 0, 24);
            traffic_all(100, 50, 20);
            fill(1, 0, 4);
            reg_write(REG_KEY, $urandom);
            repeat (100) @(posedge clk);
            @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b0;
            apb_presetn = 1'b0;
            fork
                begin
                    #(8 * (clk_high_ps + clk_low_ps) / 1000.0);
                    rst_n = 1'b1;
                end
                begin
                    #40.0;
                    apb_presetn = 1'b1;
                end
            join
            repeat (4) @(posedge clk);
            wait_core_ready;
            drain;
            check_reset_values;
            read_expect(REG_KEY, 32'h0, 32'hFFFFFFFF);
            read_expect(REG_VALUE, 32'h0, 32'hFFFFFFFF);
            traffic_all(100, 80, 20);
            fill(0, 0, 4);
            fill(1, 0, 4);
            repeat (200) @(posedge clk);
            drain;
            check_counters;
            resets_test_mode;
        end
    endtask

    // Check that the clear ends two cycles sooner without the synchronizer
    task check_test_mode_return;
        input integer functional_edges;
        begin
            $display("%0t: lookup ports ready %0d cycles after rst_n rose in test mode, %0d in functional mode",
                     $time, ready_edges, functional_edges);
            if (ready_edges != functional_edges - 2) begin
                $display("ERROR %0t: ports ready %0d cycles after a test-mode reset, expected %0d", $time,
                         ready_edges, functional_edges - 2);
                note_error;
            end
        end
    endtask

    // Core resets with the synchronizers bypassed, as a tester applies them
    task resets_test_mode;
        integer functional_edges;
        integer index;
        begin
            phase("core reset in test mode, in traffic");
            functional_edges = ready_edges;
            if (functional_edges <= 256) begin
                $display("ERROR %0t: no functional reset to compare the test-mode reset with", $time);
                note_error;
            end
            use_range(0, 0, 24);
            use_range(1, 0, 24);
            traffic_all(100, 60, 20);
            fill(0, 0, 8);
            fill(1, 0, 8);
            @(posedge clk);
            #(clk_fraction(0));
            test_mode = 1'b1;
            repeat (100 + $urandom % 100) @(posedge clk);
            @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b0;
            repeat (5) @(posedge apb_pclk);
            expect_error(1'b0, REG_CTRL, 1'b1);
            @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b1;
            repeat (4) @(posedge clk);
            wait_core_ready;
            drain;

            check_test_mode_return(functional_edges);
            check_reset_values;

            phase("lookups and commands after the test-mode reset");
            traffic_all(100, 70, 20);
            fill(0, 0, 8);
            fill(1, 0, 8);
            for (index = 0; index < 4; index = index + 1) begin
                table_search(0, index);
                table_search(1, index);
            end
            table_delete(0, 2);
            table_delete(1, 5);
            repeat (200) @(posedge clk);

            phase("core reset of minimum length in test mode");
            traffic_all(100, 50, 20);
            repeat (50 + $urandom % 100) @(posedge clk);
            core_reset_pulse(8);
            repeat (4) @(posedge clk);
            wait_core_ready;
            drain;
            check_test_mode_return(functional_edges);
            check_reset_values;
            traffic_all(100, 80, 20);
            fill(0, 0, 4);
            fill(1, 0, 4);
            repeat (200) @(posedge clk);
            drain;
            check_counters;

            // Leave test mode while the reset is high on both sides of the multiplexer
            @(posedge clk);
            #(clk_fraction(0));
            test_mode = 1'b0;
        end
    endtask

    // Next pair of new TX keys whose buckets do not meet
    integer sweep_key;
    integer sweep_other;

    task next_sweep_keys;
        reg [10:0] key0;
        reg [10:0] key1;
        reg [10:0] other0;
        reg [10:0] other1;
        begin
            sweep_key = 200 + sweep_next % 150;
            sweep_other = 350 + sweep_next % 150;
            key0 = place_of(0, 0, pool_key[sweep_key]);
            key1 = place_of(0, 1, pool_key[sweep_key]);
            other0 = place_of(0, 0, pool_key[sweep_other]);
            other1 = place_of(0, 1, pool_key[sweep_other]);
            sweep_next = sweep_next + 1;
            if (key0 == other0 || key1 == other1)
                sweep_other = 350 + (sweep_next + 75) % 150;
        end
    endtask

    task sweep_apb;
        input integer offset;
        integer started;
        reg [7:0] sequence_before;
        begin
            next_sweep_keys;
            sequence_before = sequence_model;
            started = apb_started;
            fork
                begin
                    tolerant = 1'b1;
                    table_insert(0, sweep_key, $urandom, 0, 0);
                    tolerant = 1'b0;
                end
                begin
                    wait (apb_started >= started + 3);
                    repeat (offset) @(posedge clk);
                    #(clk_fraction(0));
                    apb_presetn = 1'b0;
                    #40.0;
                    apb_presetn = 1'b1;
                end
            join
            apb_settle;
            if (command_clean) begin
                table_insert(0, sweep_other, $urandom, 0, 0);
                check_status(STATUS_INSERTED, "insert");
            end else begin
                table_insert(0, sweep_other, $urandom, 0, 0);
                check_status(STATUS_INSERTED, "insert");
                resolve_unknown(sequence_before, 1);
            end
        end
    endtask

    task sweep_core;
        input integer offset;
        input both;
        integer started;
        begin
            next_sweep_keys;
            started = apb_started;
            fork
                begin
                    tolerant = 1'b1;
                    table_insert(0, sweep_key, $urandom, 0, 0);
                    tolerant = 1'b0;
                end
                begin
                    wait (apb_started >= started + 3);
                    repeat (offset) @(posedge clk);
                    #(clk_fraction(0));
                    rst_n = 1'b0;
                    if (both)
                        apb_presetn = 1'b0;
                    fork
                        begin
                            #(8 * (clk_high_ps + clk_low_ps) / 1000.0);
                            rst_n = 1'b1;
                        end
                        begin
                            if (both) begin
                                #40.0;
                                apb_presetn = 1'b1;
                            end
                        end
                    join
                end
            join
            repeat (4) @(posedge clk);
            wait_core_ready;
            table_insert(0, sweep_other, $urandom, 0, 0);
            check_status(STATUS_INSERTED, "insert");
            table_search(0, sweep_key);
        end
    endtask

    task resets_sweep;
        integer offset;
        integer duration;
        integer step_apb;
        integer step_core;
        integer step_both;
        integer period_ps;
        begin
            if (!$value$plusargs("step_apb=%d", step_apb))
                step_apb = 2;
            if (!$value$plusargs("step_core=%d", step_core))
                step_core = 4;
            if (!$value$plusargs("step_both=%d", step_both))
                step_both = 8;
            period_ps = clk_high_ps + clk_low_ps;
            use_range(0, 200, 500);
            use_range(1, 0, 16);
            traffic_all(100, 70, 20);
            sweep_next = 0;

            phase("duration of one insert");
            next_sweep_keys;
            reg_write(REG_KEY, pool_key[sweep_key]);
            reg_write(REG_VALUE, 32'h00ABCDEF);
            stage_kind = WINDOW_KEY;
            stage_table = 0;
            stage_index = sweep_key;
            stage_present = 1'b1;
            stage_value = 32'h00ABCDEF;
            stage_error = 1'b0;
            table_command(OP_INSERT, 0);
            duration = (apb_end_time - apb_start_time) * 1000 / period_ps;
            read_result;
            check_status(STATUS_INSERTED, "insert");
            model_exact[0] = 1'b0;
            $display("%0t: one insert takes %0d clk cycles on the bus", $time, duration);

            phase("APB reset swept over one insert");
            for (offset = 0; offset <= duration + 12; offset = offset + step_apb)
                sweep_apb(offset);
            drain;

            phase("core reset swept over one insert");
            traffic_all(100, 70, 20);
            for (offset = 0; offset <= duration + 12; offset = offset + step_core)
                sweep_core(offset, 1'b0);
            drain;

            phase("both resets swept over one insert");
            traffic_all(100, 70, 20);
            for (offset = 0; offset <= duration + 12; offset = offset + step_both)
                sweep_core(offset, 1'b1);
            drain;
            check_counters;
        end
    endtask

    task test_resets;
        begin
            if ($test$plusargs("sweep"))
                resets_sweep;
            else
                resets_events;
        end
    endtask

    // Reads of SEED_TX0 cut by a core reset
    localparam [31:0] CUT_SEED = 32'h44058D62;

    integer read_longest;
    integer cut_longest;
    integer cut_refused;
    integer cut_kept;
    integer cut_lost;
    integer cut_clean;

    // Nearest whole clk cycles from a setup edge to the end of the last transfer
    function integer cycles_to_end;
        input realtime setup_edge;
        begin
            cycles_to_end = $rtoi((apb_end_time - setup_edge) * 1000.0 / (clk_high_ps + clk_low_ps) + 0.5);
        end
    endfunction

    // One read cut at one offset
    task reset_read_offset;
        input integer offset;
        integer started;
        integer length;
        realtime setup_edge;
        realtime fall_time;
        real fall_cycles;
        begin
            // Load the seed and read it back
            read_expect(REG_STATUS, 32'h1, 32'h1);
            seed_write(0, 0, CUT_SEED);
            read_expect(REG_SEED, CUT_SEED, 32'hFFFFFFFF);

            // Measure the undisturbed read. The master drives the setup phase
            // half an apb_pclk period ahead of its rising edge.
            length = cycles_to_end(apb_start_time + 5.0);
            if (length > read_longest)
                read_longest = length;

            // Read the seed and drop rst_n in clk cycle offset after the setup edge
            started = apb_started;
            fork
                apb_transfer(1'b0, REG_SEED, 32'h0);
                begin
                    wait (apb_started > started);
                    @(posedge apb_pclk);
                    setup_edge = $realtime;
                    repeat (offset - 1) @(posedge clk);
                    core_reset_pulse(8);
                    fall_time = $realtime - 8 * (clk_high_ps + clk_low_ps) / 1000.0;
                end
            join
            length = cycles_to_end(setup_edge);
            if (length > cut_longest)
                cut_longest = length;
            fall_cycles = (fall_time - setup_edge) * 1000.0 / (clk_high_ps + clk_low_ps);

            // Sort the outcome
            if (apb_aborted) begin
                $display("ERROR %0t: read of SEED_TX0 cut at offset %0d did not complete", $time, offset);
                note_error;
            end else if (apb_error) begin
                cut_refused = cut_refused + 1;
            end else if (apb_read_data == CUT_SEED) begin
                cut_kept = cut_kept + 1;
                if (apb_end_time < fall_time)
                    cut_clean = cut_clean + 1;
            end else begin
                cut_lost = cut_lost + 1;
                $display("ERROR %0t: read of SEED_TX0 cut at offset %0d ended with pslverr 0 and prdata %h, expected %h",
                         $time, offset, apb_read_data, CUT_SEED);
                note_error;
            end
            $display("%0t: %0s: offset %0d: rst_n fell %0.1f cycles after the setup edge, transfer of %0d cycles ended with pslverr %b prdata %h",
                     $time, test_name, offset, fall_cycles, length, apb_error, apb_read_data);

            // Wait for the clear and check the reset seed
            repeat (4) @(posedge clk);
            wait_core_ready;
            read_expect(REG_SEED, SEED_RESET, 32'hFFFFFFFF);
        end
    endtask

    task test_reset_read;
        integer offset;
        begin
            phase("read of SEED_TX0 cut by a core reset in each clk cycle");

            // Sweep the reset over the transfer and a few cycles past it
            read_longest = 0;
            cut_longest = 0;
            cut_refused = 0;
            cut_kept = 0;
            cut_lost = 0;
            cut_clean = 0;
            offset = 1;
            while (offset <= read_longest + 4 || offset <= cut_longest + 4) begin
                reset_read_offset(offset);
                offset = offset + 1;
            end

            // Report the outcomes
            $display("%0t: %0s: reads of SEED_TX0 take up to %0d clk cycles from the setup edge, %0d when cut, swept to offset %0d",
                     $time, test_name, read_longest, cut_longest, offset - 1);
            $display("%0t: %0s: pslverr 1: %0d, pslverr 0 with %h: %0d (%0d ended before rst_n fell), pslverr 0 with another value: %0d",
                     $time, test_name, cut_refused, CUT_SEED, cut_kept, cut_clean, cut_lost);

            // Check that the sweep reached both ends of the transfer
            if (cut_refused == 0 || cut_clean == 0) begin
                $display("ERROR %0t: sweep saw %0d reads with pslverr and %0d reads ahead of the reset, expected some of each",
                         $time, cut_refused, cut_clean);
                note_error;
            end

            phase("registers after the last core reset");
            drain;
            check_reset_values;
        end
    endtask

    // Scratch rows of the kernel search
    reg [31:0] row_key [0:31];
    reg [19:0] row_image [0:31];
    reg row_used [0:31];

    // Key differences that keep the buckets picked by mask (bits 9:0 for way 0, 19:10 for way 1)
    task find_kernel;
        input integer table_index;
        input [19:0] mask;
        input integer which;
        integer width;
        integer row;
        integer other;
        integer position;
        integer pivot;
        integer count;
        reg [31:0] crc0;
        reg [31:0] crc1;
        begin
            width = key_width(table_index);
            for (row = 0; row < width; row = row + 1) begin
                row_key[row] = 32'h1 << row;
                crc0 = crc32(POLY0, 32'h0, row_key[row], width);
                crc1 = crc32(POLY1, 32'h0, row_key[row], width);
                row_image[row] = {crc1[9:0], crc0[9:0]} & mask;
                row_used[row] = 1'b0;
            end
            for (position = 0; position < 20; position = position + 1) begin
                pivot = -1;
                for (row = 0; row < width; row = row + 1)
                    if (pivot < 0 && !row_used[row] && row_image[row][position])
                        pivot = row;
                if (pivot >= 0) begin
                    row_used[pivot] = 1'b1;
                    for (other = 0; other < width; other = other + 1) begin
                        if (other != pivot && row_image[other][position]) begin
                            row_image[other] = row_image[other] ^ row_image[pivot];
                            row_key[other] = row_key[other] ^ row_key[pivot];
                        end
                    end
                end
            end
            count = 0;
            for (row = 0; row < width; row = row + 1) begin
                if (!row_used[row]) begin
                    if (which == 0)
                        basis_both[count] = row_key[row];
                    else if (which == 1)
                        basis_way0[count] = row_key[row];
                    else
                        basis_way1[count] = row_key[row];
                    count = count + 1;
                end
            end
            if (which == 0)
                rank_both = count;
            else if (which == 1)
                rank_way0 = count;
            else
                rank_way1 = count;
        end
    endtask

    // Check that a structured key shares the buckets it was built for
    task check_shared;
        input integer table_index;
        input integer index;
        input integer base;
        input both;
        reg [31:0] key;
        reg [31:0] origin;
        begin
            key = pool_key[table_index * POOL + index];
            origin = pool_key[table_index * POOL + base];
            if (place_of(table_index, 0, key) != place_of(table_index, 0, origin)
                || (both && place_of(table_index, 1, key) != place_of(table_index, 1, origin))) begin
                $display("ERROR: bench key %h does not share the buckets of %h", key, origin);
                note_error;
            end
        end
    endtask

    // X, four keys that share its way 0 bucket only, four that share both buckets
    task build_kick_set;
        input integer table_index;
        input integer base;
        integer count;
        integer tries;
        integer index;
        reg [31:0] origin;
        reg [31:0] key;
        reg [10:0] place;
        reg clash;
        begin
            origin = $urandom & key_mask(table_index);
            pool_key[table_index * POOL + base] = origin;
            count = 0;
            tries = 0;
            while (count < 4 && tries < 1000) begin
                key = origin ^ span_way0($urandom);
                place = place_of(table_index, 1, key);
                clash = key == origin || place == place_of(table_index, 1, origin);
                for (index = 0; index < count; index = index + 1)
                    if (place == place_of(table_index, 1, pool_key[table_index * POOL + base + 1 + index]))
                        clash = 1'b1;
                if (!clash) begin
                    pool_key[table_index * POOL + base + 1 + count] = key;
                    count = count + 1;
                end
                tries = tries + 1;
            end
            for (index = 1; index < 5; index = index + 1)
                pool_key[table_index * POOL + base + 4 + index] = origin ^ span_both(index);
            for (index = 0; index < 9; index = index + 1) begin
                structured[table_index * POOL + base + index] = 1'b1;
                check_shared(table_index, base + index, base, index > 4);
            end
        end
    endtask

    task build_pools;
        integer table_index;
        integer index;
        integer other;
        integer members;
        reg [31:0] origin;
        reg [31:0] key;
        reg clash;
        begin
            for (index = 0; index < 2 * POOL; index = index + 1)
                structured[index] = 1'b0;
            for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
                find_kernel(table_index, 20'hFFFFF, 0);
                find_kernel(table_index, 20'h003FF, 1);
                if (!quiet)
                    $display("table %0d: %0d key bits keep both buckets, %0d keep the way 0 bucket", table_index, rank_both, rank_way0);

                // Keys that share both buckets
                members = (rank_both >= 5) ? 17 : 16;
                origin = $urandom & key_mask(table_index);
                for (index = 0; index < members; index = index + 1) begin
                    pool_key[table_index * POOL + FULL_SET + index] = origin ^ span_both(index);
                    structured[table_index * POOL + FULL_SET + index] = 1'b1;
                    check_shared(table_index, FULL_SET + index, FULL_SET, 1'b1);
                end
                origin = $urandom & key_mask(table_index);
                for (index = 0; index < 11; index = index + 1) begin
                    pool_key[table_index * POOL + SPILL_SET + index] = origin ^ span_both(index);
                    structured[table_index * POOL + SPILL_SET + index] = 1'b1;
                    check_shared(table_index, SPILL_SET + index, SPILL_SET, 1'b1);
                end
                build_kick_set(table_index, KICK_SET);
                build_kick_set(table_index, FAULT_SET);

                // Random keys, all different
                for (index = 0; index < POOL; index = index + 1) begin
                    if (!structured[table_index * POOL + index]) begin
                        clash = 1'b1;
                        while (clash) begin
                            key = $urandom & key_mask(table_index);
                            clash = 1'b0;
                            for (other = 0; other < POOL; other = other + 1)
                                if ((other < index || structured[table_index * POOL + other]) && pool_key[table_index * POOL + other] == key)
                                    clash = 1'b1;
                        end
                        pool_key[table_index * POOL + index] = key;
                    end
                end
                for (index = 0; index < POOL; index = index + 1)
                    for (other = index + 1; other < POOL; other = other + 1)
                        if (structured[table_index * POOL + index] && structured[table_index * POOL + other]
                            && pool_key[table_index * POOL + index] == pool_key[table_index * POOL + other]) begin
                            $display("ERROR: bench keys %0d and %0d of table %0d are equal", index, other, table_index);
                            note_error;
                        end

                // Keys that are never inserted
                for (index = 0; index < ABSENT; index = index + 1) begin
                    clash = 1'b1;
                    while (clash) begin
                        key = $urandom & key_mask(table_index);
                        clash = 1'b0;
                        for (other = 0; other < POOL; other = other + 1)
                            if (pool_key[table_index * POOL + other] == key)
                                clash = 1'b1;
                        for (other = 0; other < index; other = other + 1)
                            if (absent_key[table_index * ABSENT + other] == key)
                                clash = 1'b1;
                    end
                    absent_key[table_index * ABSENT + index] = key;
                end
            end
        end
    endtask

    task build_hsiao;
        integer value;
        integer count;
        begin
            count = 0;
            for (value = 0; value < 128; value = value + 1)
                if (weight(value) == 3) begin
                    hsiao_column[count] = value;
                    count = count + 1;
                end
            for (value = 0; value < 128; value = value + 1)
                if (weight(value) == 5) begin
                    hsiao_column[count] = value;
                    count = count + 1;
                end
            hsiao_column[56] = 7'h7F;
            for (value = 0; value < 7; value = value + 1)
                hsiao_column[57 + value] = 7'h01 << value;
            if (count != 56) begin
                $display("ERROR: %0d Hsiao columns of weight 3 and 5, expected 56", count);
                note_error;
            end
        end
    endtask

    // Release both resets and wait for the clear
    task start_up;
        begin
            phase("reset");
            repeat (6) @(posedge apb_pclk);
            #1.7;
            apb_presetn = 1'b1;
            repeat (4) @(posedge clk);
            #(clk_fraction(0));
            rst_n = 1'b1;
            repeat (4) @(posedge clk);
            wait_core_ready;
            phase("ready");
        end
    endtask

    task finish_run;
        begin
            drain;
            if (errors == 0) begin
                $display("%0t: %0s: done after %0d cycles, %0d relocated places searched", $time, test_name, cycle, placement_checks);
                $display("BENCH PASS");
            end else begin
                $display("%0t: %0s: %0d errors", $time, test_name, errors);
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

    // Core clock from +period_ns, split into whole picoseconds
    initial begin : core_clock
        real period;
        integer period_ps;
        if (!$value$plusargs("period_ns=%f", period))
            period = 0.909;
        period_ps = $rtoi(period * 1000.0 + 0.5);
        clk_high_ps = period_ps / 2;
        clk_low_ps = period_ps - clk_high_ps;
        clk = 1'b0;
        forever begin
            #(clk_low_ps / 1000.0);
            clk = 1'b1;
            #(clk_high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // APB clock at 10 ns, with a phase against clk set for each run
    initial begin : apb_clock
        integer phase_ps;
        if (!$value$plusargs("apb_phase_ps=%d", phase_ps))
            phase_ps = 3217;
        apb_pclk = 1'b0;
        #((phase_ps % 10000) / 1000.0);
        forever begin
            #5.0;
            apb_pclk = 1'b1;
            #5.0;
            apb_pclk = 1'b0;
        end
    end

    initial begin : main
        integer port;
        integer index;
        integer unused;

        // Drive every input
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 17'h0;
        req_valid = 4'h0;
        rsp_ready = 4'hF;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        for (port = 0; port < 4; port = port + 1) begin
            req_key[port] = 32'h0;
            req_aux[port] = 32'h0;
            req_handle[port] = 0;
            traffic_mode[port] = MODE_IDLE;
            valid_percent[port] = 0;
            ready_percent[port] = 100;
            miss_percent[port] = 0;
            list_count[port] = 0;
            list_next[port] = 0;
            gap[port] = 0;
            fifo_head[port] = 0;
            fifo_tail[port] = 0;
            fifo_count[port] = 0;
            port_accepts[port] = 0;
        end

        // Bench state
        call_posted = 0;
        call_served = 0;
        apb_posted = 0;
        apb_served = 0;
        errors = 0;
        cycle = 0;
        checking = 1'b0;
        apb_checking = 1'b0;
        tolerant = 1'b0;
        skip_results = 1'b0;
        core_low_edges = 0;
        core_high_edges = 0;
        act_edge = 3;
        ready_edges = 0;
        reset_epoch = 0;
        clearing = 1'b0;
        retry_possible[0] = 1'b0;
        retry_possible[1] = 1'b0;
        placement_checks = 0;
        ready_back = 4'h0;
        apb_low_edges = 0;
        apb_high_edges = 0;
        apb_epoch = 0;
        apb_after_reset = 1'b0;
        apb_started = 0;
        window_kind = WINDOW_NONE;
        window_on = 1'b0;
        window_accepts[0] = 0;
        window_accepts[1] = 0;
        latency_max = 0;
        latency_min = 1000;
        held = 4'h0;
        for (index = 0; index < 2; index = index + 1) begin
            error_until[index] = -1.0;
            hot_count[index] = 0;
            range_low[index] = 0;
            range_high[index] = 16;
        end

        // Run options
        if (!$value$plusargs("test=%s", test_name))
            test_name = "lookup";
        if ($value$plusargs("seed=%d", seed))
            unused = $urandom(seed);
        quiet = $test$plusargs("quiet");
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
            case (test_name)
                "relocation": watchdog_cycles = 400000;
                "resets": watchdog_cycles = 400000;
                "workload": watchdog_cycles = 200000;
                "update": watchdog_cycles = 200000;
                "errors": watchdog_cycles = 150000;
                default: watchdog_cycles = 100000;
            endcase
        end

        // Reference model and keys
        model_core_reset;
        build_hsiao;
        build_pools;

        start_up;
        case (test_name)
            "lookup": test_lookup;
            "same_key": test_same_key;
            "update": test_update;
            "relocation": test_relocation;
            "errors": test_errors;
            "resets": test_resets;
            "reset_read": test_reset_read;
            "apb": test_apb;
            "workload": test_workload;
            "latency": test_latency;
            default: begin
                $display("ERROR: unknown test %0s", test_name);
                note_error;
            end
        endcase
        finish_run;
    end

endmodule
