// Table bank with its queues, macros and lookup pipeline

module vnm_bank #(
    parameter KEY_WIDTH = 32,
    parameter VALUE_WIDTH = 24,
    parameter QUEUE_DEPTH = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   lk0_valid,
    input  wire [7:0]             lk0_bucket,
    input  wire [KEY_WIDTH-1:0]   lk0_key,
    input  wire [3:0]             lk0_tag,
    output reg                    lk0_credit,

    input  wire                   lk1_valid,
    input  wire [7:0]             lk1_bucket,
    input  wire [KEY_WIDTH-1:0]   lk1_key,
    input  wire [3:0]             lk1_tag,
    output reg                    lk1_credit,

    output reg                    rsp_valid,
    output reg                    rsp_port,
    output reg  [3:0]             rsp_tag,
    output reg                    rsp_hit,
    output reg  [VALUE_WIDTH-1:0] rsp_value,
    output reg                    rsp_corrected,
    output reg                    rsp_error,
    output reg  [1:0]             rsp_err_slot,
    output reg  [7:0]             rsp_bucket,

    input  wire                   upd_req_valid,
    input  wire [1:0]             upd_req_op,
    input  wire [7:0]             upd_req_bucket,
    input  wire [1:0]             upd_req_slot,
    input  wire [KEY_WIDTH-1:0]   upd_req_key,
    input  wire [56:0]            upd_req_data,
    input  wire [13:0]            upd_req_inject,

    output wire                   upd_rsp_valid,
    output wire                   upd_rsp_found,
    output wire [1:0]             upd_rsp_found_slot,
    output wire                   upd_rsp_free,
    output wire [1:0]             upd_rsp_free_slot,
    output wire                   upd_rsp_done,
    output wire [56:0]            upd_rsp_data,
    output wire                   upd_rsp_data_error,
    output wire                   upd_rsp_corrected
);

    // Queue entry is {tag, key, bucket}
    localparam ENTRY_WIDTH = 12 + KEY_WIDTH;
    localparam KEY_LOW = 56 - KEY_WIDTH;

    // Lookup pin registers
    reg                 lk0_valid_q;
    reg [7:0]           lk0_bucket_q;
    reg [KEY_WIDTH-1:0] lk0_key_q;
    reg [3:0]           lk0_tag_q;
    reg                 lk1_valid_q;
    reg [7:0]           lk1_bucket_q;
    reg [KEY_WIDTH-1:0] lk1_key_q;
    reg [3:0]           lk1_tag_q;

    // Queues and arbitration
    wire                   queue0_empty;
    wire                   queue1_empty;
    wire [ENTRY_WIDTH-1:0] queue0_head;
    wire [ENTRY_WIDTH-1:0] queue1_head;
    wire [ENTRY_WIDTH-1:0] arrival0;
    wire [ENTRY_WIDTH-1:0] arrival1;
    wire [ENTRY_WIDTH-1:0] candidate0;
    wire [ENTRY_WIDTH-1:0] candidate1;
    wire [ENTRY_WIDTH-1:0] lookup_entry;
    wire [1:0]             lookup_request;
    wire [1:0]             lookup_grant;
    wire                   push0;
    wire                   push1;
    wire                   pop0;
    wire                   pop1;
    wire                   clear_request;
    wire                   write_request;
    wire                   read_request;
    wire                   clear_grant;
    wire                   write_grant;
    wire                   read_grant;

    // Macro access
    wire                 read_access;
    wire                 update_access;
    wire [7:0]           read_bucket;
    wire [KEY_WIDTH-1:0] read_key;
    wire [7:0]           write_bucket;
    wire [1:0]           target_slot;
    wire [63:0]          write_word;
    wire [7:0]           access_bucket;
    wire [KEY_WIDTH-1:0] access_key;
    wire [3:0]           slot_enable;
    wire [255:0]         read_data;

    // Read stage
    wire                 stage1_clk;
    reg                  stage1_valid;
    reg                  stage1_update;
    reg                  stage1_port;
    reg [3:0]            stage1_tag;
    reg [7:0]            stage1_bucket;
    reg [KEY_WIDTH-1:0]  stage1_key;

    // Read data stage
    wire                 stage2_clk;
    wire [227:0]         raw_data;
    wire [27:0]          raw_syndrome;
    reg                  stage2_valid;
    reg                  stage2_update;
    reg                  stage2_port;
    reg [3:0]            stage2_tag;
    reg [7:0]            stage2_bucket;
    reg [KEY_WIDTH-1:0]  stage2_key;
    reg [227:0]          stage2_data;
    reg [27:0]           stage2_syndrome;

    // Check stage
    wire                     stage3_clk;
    wire [227:0]             corrected_data;
    wire [3:0]               slot_hit;
    wire [3:0]               slot_free;
    wire [3:0]               slot_uncorrectable;
    wire [3:0]               slot_single_error;
    wire [56:0]              target_data;
    reg                      stage3_valid;
    reg                      stage3_update;
    reg                      stage3_port;
    reg [3:0]                stage3_tag;
    reg [7:0]                stage3_bucket;
    reg [3:0]                stage3_hit;
    reg [3:0]                stage3_free;
    reg [3:0]                stage3_uncorrectable;
    reg [3:0]                stage3_single_error;
    reg [4*VALUE_WIDTH-1:0]  stage3_value;
    reg [56:0]               stage3_target;

    // Result stage
    wire                   response_clk;
    wire                   lookup_result;
    wire                   update_result;
    wire [VALUE_WIDTH-1:0] hit_value;
    wire [1:0]             error_slot;

    // Capture the lookup pins
    always @(posedge clk) begin
        if (!rst_n) begin
            lk0_valid_q <= 1'b0;
            lk1_valid_q <= 1'b0;
        end else begin
            lk0_valid_q <= lk0_valid;
            lk1_valid_q <= lk1_valid;
        end
    end

    always @(posedge clk) begin
        lk0_bucket_q <= lk0_bucket;
        lk0_key_q <= lk0_key;
        lk0_tag_q <= lk0_tag;
        lk1_bucket_q <= lk1_bucket;
        lk1_key_q <= lk1_key;
        lk1_tag_q <= lk1_tag;
    end

    assign arrival0 = {lk0_tag_q, lk0_key_q, lk0_bucket_q};
    assign arrival1 = {lk1_tag_q, lk1_key_q, lk1_bucket_q};

    // Lookup queues
    vnm_bank_queue #(
        .WIDTH (ENTRY_WIDTH),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push0),
        .push_data (arrival0),
        .pop       (pop0),
        .empty     (queue0_empty),
        .head_data (queue0_head)
    );

    vnm_bank_queue #(
        .WIDTH (ENTRY_WIDTH),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push1),
        .push_data (arrival1),
        .pop       (pop1),
        .empty     (queue1_empty),
        .head_data (queue1_head)
    );

    // Bypass an empty queue
    assign candidate0 = queue0_empty ? arrival0 : queue0_head;
    assign candidate1 = queue1_empty ? arrival1 : queue1_head;
    assign lookup_request[0] = ~queue0_empty | lk0_valid_q;
    assign lookup_request[1] = ~queue1_empty | lk1_valid_q;

    // Queue an arrival unless it goes straight to the macros
    assign push0 = lk0_valid_q & ~(queue0_empty & lookup_grant[0]);
    assign push1 = lk1_valid_q & ~(queue1_empty & lookup_grant[1]);
    assign pop0 = lookup_grant[0] & ~queue0_empty;
    assign pop1 = lookup_grant[1] & ~queue1_empty;

    // Read-modify-write and clear
    vnm_rmw #(
        .KEY_WIDTH (KEY_WIDTH)
    ) u_rmw (
        .clk                (clk),
        .rst_n              (rst_n),
        .upd_req_valid      (upd_req_valid),
        .upd_req_op         (upd_req_op),
        .upd_req_bucket     (upd_req_bucket),
        .upd_req_slot       (upd_req_slot),
        .upd_req_key        (upd_req_key),
        .upd_req_data       (upd_req_data),
        .upd_req_inject     (upd_req_inject),
        .clear_request      (clear_request),
        .write_request      (write_request),
        .read_request       (read_request),
        .read_bucket        (read_bucket),
        .read_key           (read_key),
        .write_bucket       (write_bucket),
        .target_slot        (target_slot),
        .write_word         (write_word),
        .result_valid       (update_result),
        .slot_hit           (stage3_hit),
        .slot_free          (stage3_free),
        .slot_uncorrectable (stage3_uncorrectable),
        .slot_single_error  (stage3_single_error),
        .target_data        (stage3_target),
        .upd_rsp_valid      (upd_rsp_valid),
        .upd_rsp_found      (upd_rsp_found),
        .upd_rsp_found_slot (upd_rsp_found_slot),
        .upd_rsp_free       (upd_rsp_free),
        .upd_rsp_free_slot  (upd_rsp_free_slot),
        .upd_rsp_done       (upd_rsp_done),
        .upd_rsp_data       (upd_rsp_data),
        .upd_rsp_data_error (upd_rsp_data_error),
        .upd_rsp_corrected  (upd_rsp_corrected)
    );

    // Grant one macro access per cycle
    vnm_bank_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear_request  (clear_request),
        .write_request  (write_request),
        .read_request   (read_request),
        .lookup_request (lookup_request),
        .clear_grant    (clear_grant),
        .write_grant    (write_grant),
        .read_grant     (read_grant),
        .lookup_grant   (lookup_grant)
    );

    // Return a credit for every lookup that leaves a queue
    always @(posedge clk) begin
        if (!rst_n) begin
            lk0_credit <= 1'b0;
            lk1_credit <= 1'b0;
        end else begin
            lk0_credit <= lookup_grant[0];
            lk1_credit <= lookup_grant[1];
        end
    end

    // Select the macro address and the key that follows the read
    assign read_access = read_grant | lookup_grant[0] | lookup_grant[1];
    assign update_access = clear_grant | write_grant;
    assign lookup_entry = lookup_grant[0] ? candidate0 : candidate1;
    assign access_bucket = update_access ? write_bucket :
                           read_grant ? read_bucket :
                           lookup_entry[7:0];
    assign access_key = read_grant ? read_key : lookup_entry[KEY_WIDTH+7:8];

    // Enable every slot for a read or a clear, one slot for a write
    assign slot_enable[0] = read_access | clear_grant | (write_grant & (target_slot == 2'd0));
    assign slot_enable[1] = read_access | clear_grant | (write_grant & (target_slot == 2'd1));
    assign slot_enable[2] = read_access | clear_grant | (write_grant & (target_slot == 2'd2));
    assign slot_enable[3] = read_access | clear_grant | (write_grant & (target_slot == 2'd3));

    // Slot macros, all addressed by the bucket
    vnm_sram_256x64 u_sram0 (
        .clk          (clk),
        .enable       (slot_enable[0]),
        .write_enable (update_access),
        .address      (access_bucket),
        .write_data   (write_word),
        .read_data    (read_data[63:0])
    );

    vnm_sram_256x64 u_sram1 (
        .clk          (clk),
        .enable       (slot_enable[1]),
        .write_enable (update_access),
        .address      (access_bucket),
        .write_data   (write_word),
        .read_data    (read_data[127:64])
    );

    vnm_sram_256x64 u_sram2 (
        .clk          (clk),
        .enable       (slot_enable[2]),
        .write_enable (update_access),
        .address      (access_bucket),
        .write_data   (write_word),
        .read_data    (read_data[191:128])
    );

    vnm_sram_256x64 u_sram3 (
        .clk          (clk),
        .enable       (slot_enable[3]),
        .write_enable (update_access),
        .address      (access_bucket),
        .write_data   (write_word),
        .read_data    (read_data[255:192])
    );

    // Track the read in flight
    vnm_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (read_access | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= read_access;
        end
    end

    always @(posedge stage1_clk) begin
        stage1_update <= read_grant;
        stage1_port <= lookup_grant[1];
        stage1_tag <= lookup_entry[ENTRY_WIDTH-1:ENTRY_WIDTH-4];
        stage1_bucket <= access_bucket;
        stage1_key <= access_key;
    end

    // Compute the syndromes ahead of the read data register, which leaves
    // only the correction and the key compare to the check stage
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : syndrome
            wire [6:0] recomputed;

            vnm_hsiao_encoder u_encoder (
                .data  (read_data[64*slot +: 57]),
                .check (recomputed)
            );

            assign raw_data[57*slot +: 57] = read_data[64*slot +: 57];
            assign raw_syndrome[7*slot +: 7] = read_data[64*slot+57 +: 7] ^ recomputed;
        end
    endgenerate

    // Load the read data register only on a read
    vnm_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge stage2_clk) begin
        stage2_update <= stage1_update;
        stage2_port <= stage1_port;
        stage2_tag <= stage1_tag;
        stage2_bucket <= stage1_bucket;
        stage2_key <= stage1_key;
        stage2_data <= raw_data;
        stage2_syndrome <= raw_syndrome;
    end

    // Correct each slot and compare its key
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : check
            wire [56:0] corrected;
            wire        valid_bit;
            wire        key_match;

            vnm_hsiao_corrector u_corrector (
                .data          (stage2_data[57*slot +: 57]),
                .syndrome      (stage2_syndrome[7*slot +: 7]),
                .corrected     (corrected),
                .single_error  (slot_single_error[slot]),
                .uncorrectable (slot_uncorrectable[slot])
            );

            assign valid_bit = corrected[56];
            assign key_match = (corrected[55:KEY_LOW] == stage2_key);
            assign slot_hit[slot] = valid_bit & ~slot_uncorrectable[slot] & key_match;
            assign slot_free[slot] = ~valid_bit | slot_uncorrectable[slot];
            assign corrected_data[57*slot +: 57] = corrected;
        end
    endgenerate

    // Pick the slot that the update asked for
    assign target_data = (target_slot == 2'd0) ? corrected_data[56:0] :
                         (target_slot == 2'd1) ? corrected_data[113:57] :
                         (target_slot == 2'd2) ? corrected_data[170:114] :
                         corrected_data[227:171];

    vnm_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge stage3_clk) begin
        stage3_update <= stage2_update;
        stage3_port <= stage2_port;
        stage3_tag <= stage2_tag;
        stage3_bucket <= stage2_bucket;
        stage3_hit <= slot_hit;
        stage3_free <= slot_free;
        stage3_uncorrectable <= slot_uncorrectable;
        stage3_single_error <= slot_single_error;
        stage3_value <= {corrected_data[171 +: VALUE_WIDTH],
                         corrected_data[114 +: VALUE_WIDTH],
                         corrected_data[57 +: VALUE_WIDTH],
                         corrected_data[0 +: VALUE_WIDTH]};
        stage3_target <= target_data;
    end

    // Split results between the lookup outputs and the update unit
    assign lookup_result = stage3_valid & ~stage3_update;
    assign update_result = stage3_valid & stage3_update;

    // Merge the slots, lowest hit first
    assign hit_value = stage3_hit[0] ? stage3_value[0 +: VALUE_WIDTH] :
                       stage3_hit[1] ? stage3_value[VALUE_WIDTH +: VALUE_WIDTH] :
                       stage3_hit[2] ? stage3_value[2*VALUE_WIDTH +: VALUE_WIDTH] :
                       stage3_hit[3] ? stage3_value[3*VALUE_WIDTH +: VALUE_WIDTH] :
                       {VALUE_WIDTH{1'b0}};
    assign error_slot = stage3_uncorrectable[0] ? 2'd0 :
                        stage3_uncorrectable[1] ? 2'd1 :
                        stage3_uncorrectable[2] ? 2'd2 :
                        stage3_uncorrectable[3] ? 2'd3 : 2'd0;

    // Register the lookup result
    vnm_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (lookup_result | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= lookup_result;
        end
    end

    always @(posedge response_clk) begin
        if (!rst_n) begin
            rsp_port <= 1'b0;
            rsp_tag <= 4'd0;
            rsp_hit <= 1'b0;
            rsp_value <= {VALUE_WIDTH{1'b0}};
            rsp_corrected <= 1'b0;
            rsp_error <= 1'b0;
            rsp_err_slot <= 2'd0;
            rsp_bucket <= 8'd0;
        end else begin
            rsp_port <= stage3_port;
            rsp_tag <= stage3_tag;
            rsp_hit <= |stage3_hit;
            rsp_value <= hit_value;
            rsp_corrected <= |stage3_single_error;
            rsp_error <= |stage3_uncorrectable;
            rsp_err_slot <= error_slot;
            rsp_bucket <= stage3_bucket;
        end
    end

endmodule
