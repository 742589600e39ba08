// Bank read-modify-write and clear unit

module vnm_rmw #(
    parameter KEY_WIDTH = 32
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 upd_req_valid,
    input  wire [1:0]           upd_req_op,
    input  wire [7:0]           upd_req_bucket,
    input  wire [1:0]           upd_req_slot,
    input  wire [KEY_WIDTH-1:0] upd_req_key,
    input  wire [56:0]          upd_req_data,
    input  wire [13:0]          upd_req_inject,

    output wire                 clear_request,
    output wire                 write_request,
    output wire                 read_request,
    output wire [7:0]           read_bucket,
    output wire [KEY_WIDTH-1:0] read_key,
    output wire [7:0]           write_bucket,
    output wire [1:0]           target_slot,
    output wire [63:0]          write_word,

    input  wire                 result_valid,
    input  wire [3:0]           slot_hit,
    input  wire [3:0]           slot_free,
    input  wire [3:0]           slot_uncorrectable,
    input  wire [3:0]           slot_single_error,
    input  wire [56:0]          target_data,

    output reg                  upd_rsp_valid,
    output reg                  upd_rsp_found,
    output reg  [1:0]           upd_rsp_found_slot,
    output reg                  upd_rsp_free,
    output reg  [1:0]           upd_rsp_free_slot,
    output reg                  upd_rsp_done,
    output reg  [56:0]          upd_rsp_data,
    output reg                  upd_rsp_data_error,
    output reg                  upd_rsp_corrected
);

    localparam [1:0] OP_WRITE_IF_FREE = 2'd1;
    localparam [1:0] OP_WRITE_IF_MATCH = 2'd2;
    localparam [1:0] OP_CLEAR = 2'd3;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_READ = 2'd1;
    localparam [1:0] STATE_WRITE = 2'd2;
    localparam [1:0] STATE_CLEAR = 2'd3;

    reg                 valid_q;
    reg [1:0]           op_q;
    reg [7:0]           bucket_q;
    reg [1:0]           slot_q;
    reg [KEY_WIDTH-1:0] key_q;
    reg [56:0]          data_q;
    reg [13:0]          inject_q;

    reg [1:0]  state;
    reg [1:0]  held_op;
    reg [1:0]  held_slot;
    reg [7:0]  held_bucket;
    reg [63:0] held_word;

    wire [6:0]  check;
    wire [63:0] inject_mask;
    wire [63:0] encoded_word;
    wire        start;
    wire        last_word;
    wire        target_free;
    wire        target_hit;
    wire        write_allowed;
    wire [1:0]  found_slot;
    wire [1:0]  free_slot;

    // Capture the request pins
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= upd_req_valid;
        end
    end

    always @(posedge clk) begin
        op_q <= upd_req_op;
        bucket_q <= upd_req_bucket;
        slot_q <= upd_req_slot;
        key_q <= upd_req_key;
        data_q <= upd_req_data;
        inject_q <= upd_req_inject;
    end

    // Encode the new entry
    vnm_hsiao_encoder u_encoder (
        .data  (data_q),
        .check (check)
    );

    // Flip the injected codeword bits
    genvar position;

    generate
        for (position = 0; position < 64; position = position + 1) begin : inject
            assign inject_mask[position] = (inject_q[0] & (inject_q[6:1] == position))
                                         ^ (inject_q[7] & (inject_q[13:8] == position));
        end
    endgenerate

    assign encoded_word = {check, data_q} ^ inject_mask;

    // Issue the bucket read straight from the pin registers
    assign start = valid_q & (state == STATE_IDLE);
    assign read_request = start & (op_q != OP_CLEAR);
    assign read_bucket = bucket_q;
    assign read_key = key_q;

    assign clear_request = (state == STATE_CLEAR);
    assign write_request = (state == STATE_WRITE);
    assign write_bucket = held_bucket;
    assign target_slot = held_slot;
    assign write_word = held_word;

    // Hold the request and step the clear address
    always @(posedge clk) begin
        if (start) begin
            held_op <= op_q;
            held_slot <= slot_q;
            if (op_q == OP_CLEAR) begin
                held_bucket <= 8'd0;
                held_word <= 64'd0;
            end else begin
                held_bucket <= bucket_q;
                held_word <= encoded_word;
            end
        end else if (state == STATE_CLEAR) begin
            held_bucket <= held_bucket + 8'd1;
        end
    end

    assign last_word = (held_bucket == 8'hFF);

    // Test the condition on the requested slot
    assign target_free = slot_free[held_slot];
    assign target_hit = slot_hit[held_slot];
    assign write_allowed = ((held_op == OP_WRITE_IF_FREE) & target_free)
                         | ((held_op == OP_WRITE_IF_MATCH) & target_hit);

    // Pick the lowest hitting and the lowest free slot
    assign found_slot = slot_hit[0] ? 2'd0 :
                        slot_hit[1] ? 2'd1 :
                        slot_hit[2] ? 2'd2 :
                        slot_hit[3] ? 2'd3 : 2'd0;
    assign free_slot = slot_free[0] ? 2'd0 :
                       slot_free[1] ? 2'd1 :
                       slot_free[2] ? 2'd2 :
                       slot_free[3] ? 2'd3 : 2'd0;

    // Advance the state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (valid_q) begin
                        state <= (op_q == OP_CLEAR) ? STATE_CLEAR : STATE_READ;
                    end
                end
                STATE_READ: begin
                    if (result_valid) begin
                        state <= write_allowed ? STATE_WRITE : STATE_IDLE;
                    end
                end
                STATE_WRITE: begin
                    state <= STATE_IDLE;
                end
                default: begin
                    if (last_word) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Answer after the read, the write or the last cleared word
    always @(posedge clk) begin
        if (!rst_n) begin
            upd_rsp_valid <= 1'b0;
            upd_rsp_found <= 1'b0;
            upd_rsp_found_slot <= 2'd0;
            upd_rsp_free <= 1'b0;
            upd_rsp_free_slot <= 2'd0;
            upd_rsp_done <= 1'b0;
            upd_rsp_data <= 57'd0;
            upd_rsp_data_error <= 1'b0;
            upd_rsp_corrected <= 1'b0;
        end else begin
            upd_rsp_valid <= 1'b0;
            if ((state == STATE_READ) && result_valid) begin
                upd_rsp_valid <= ~write_allowed;
                upd_rsp_found <= |slot_hit;
                upd_rsp_found_slot <= found_slot;
                upd_rsp_free <= |slot_free;
                upd_rsp_free_slot <= free_slot;
                upd_rsp_done <= 1'b0;
                upd_rsp_data <= target_data;
                upd_rsp_data_error <= slot_uncorrectable[held_slot];
                upd_rsp_corrected <= |slot_single_error;
            end
            if (state == STATE_WRITE) begin
                upd_rsp_valid <= 1'b1;
                upd_rsp_done <= 1'b1;
            end
            if ((state == STATE_CLEAR) && last_word) begin
                upd_rsp_valid <= 1'b1;
                upd_rsp_found <= 1'b0;
                upd_rsp_found_slot <= 2'd0;
                upd_rsp_free <= 1'b0;
                upd_rsp_free_slot <= 2'd0;
                upd_rsp_done <= 1'b1;
                upd_rsp_data <= 57'd0;
                upd_rsp_data_error <= 1'b0;
                upd_rsp_corrected <= 1'b0;
            end
        end
    end

endmodule
