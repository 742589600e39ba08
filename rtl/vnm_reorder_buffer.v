// Lookup reorder buffer

module vnm_reorder_buffer #(
    parameter VALUE_WIDTH   = 24,
    parameter CONTEXT_WIDTH = 14,
    parameter PORT          = 0,
    parameter DEPTH         = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     allocate,
    input  wire [CONTEXT_WIDTH-1:0] allocate_context,
    output reg  [3:0]               allocate_index,
    input  wire                     stash_hit,
    input  wire [VALUE_WIDTH-1:0]   stash_value,
    output reg                      full,

    input  wire [7:0]               result_valid,
    input  wire [7:0]               result_port,
    input  wire [31:0]              result_tag,
    input  wire [7:0]               result_hit,
    input  wire [8*VALUE_WIDTH-1:0] result_value,
    input  wire [7:0]               result_error,

    output wire [15:0]              pending,

    input  wire                     retire_enable,
    output wire                     retire_valid,
    output wire                     retire_hit,
    output wire [VALUE_WIDTH-1:0]   retire_value,
    output wire                     retire_error,
    output wire [CONTEXT_WIDTH-1:0] retire_context
);

    localparam [4:0] FULL_COUNT = DEPTH;
    localparam [3:0] LAST_INDEX = FULL_COUNT[3:0] - 4'd1;

    reg  [DEPTH-1:0] allocate_pointer;
    reg  [DEPTH-1:0] retire_pointer;
    reg  [4:0]       count;
    reg              empty;
    reg              record;

    wire [DEPTH-1:0] entry_done;
    wire [DEPTH-1:0] entry_hit;
    wire [DEPTH-1:0] entry_error;

    // Match each bank result to this port
    wire [7:0] result_here = result_valid & (PORT ? result_port : ~result_port);

    // Retire read terms, ORed across entries
    wire [VALUE_WIDTH-1:0]   read_value [0:DEPTH];
    wire [CONTEXT_WIDTH-1:0] read_context [0:DEPTH];

    assign read_value[0] = {VALUE_WIDTH{1'b0}};
    assign read_context[0] = {CONTEXT_WIDTH{1'b0}};

    genvar entry;
    genvar bank;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            reg                     done0;
            reg                     done1;
            reg                     hit;
            reg                     locked;
            reg                     error;
            reg [VALUE_WIDTH-1:0]   value;
            reg [CONTEXT_WIDTH-1:0] stored_context;

            // Decode the tags of all eight banks
            wire [7:0] select;
            for (bank = 0; bank < 8; bank = bank + 1) begin : gen_select
                assign select[bank] = result_here[bank] & (result_tag[4*bank +: 4] == entry);
            end

            // The stash result of an allocation arrives one cycle later, when
            // the allocation pointer has moved on to the next entry
            wire allocate_here = allocate & allocate_pointer[entry];
            wire record_here = record & allocate_pointer[(entry + 1) % DEPTH];
            wire write0 = |select[3:0];
            wire write1 = |select[7:4];
            wire hit0 = |(select[3:0] & result_hit[3:0]);
            wire hit1 = |(select[7:4] & result_hit[7:4]);
            wire error0 = |(select[3:0] & result_error[3:0]);
            wire error1 = |(select[7:4] & result_error[7:4]);

            // Pick the winning result. A stash hit beats way 0, and way 0 beats way 1.
            wire take0 = hit0 & ~locked;
            wire take1 = hit1 & ~locked & ~hit0;
            wire [7:0] take = {{4{take1}} & select[7:4], {4{take0}} & select[3:0]};

            // Merge on arrival rather than at retire, to keep one value per entry
            wire [VALUE_WIDTH-1:0] merge [0:8];
            assign merge[0] = {VALUE_WIDTH{record_here}} & stash_value;
            for (bank = 0; bank < 8; bank = bank + 1) begin : gen_merge
                assign merge[bank+1] = merge[bank] | ({VALUE_WIDTH{take[bank]}} & result_value[bank*VALUE_WIDTH +: VALUE_WIDTH]);
            end

            // Gate the entry clocks, on throughout reset
            wire status_enable = ~rst_n | allocate_here | record_here | write0 | write1;
            wire value_enable = ~rst_n | record_here | take0 | take1;
            wire context_enable = ~rst_n | allocate_here;
            wire status_clk;
            wire value_clk;
            wire context_clk;

            vnm_clock_gate u_status_gate (
                .clk         (clk),
                .enable      (status_enable),
                .test_enable (scan_en),
                .gated_clk   (status_clk)
            );

            vnm_clock_gate u_value_gate (
                .clk         (clk),
                .enable      (value_enable),
                .test_enable (scan_en),
                .gated_clk   (value_clk)
            );

            vnm_clock_gate u_context_gate (
                .clk         (clk),
                .enable      (context_enable),
                .test_enable (scan_en),
                .gated_clk   (context_clk)
            );

            // Track both bank results. The flags reset to done, so a free
            // entry never shows as pending.
            always @(posedge status_clk) begin
                if (!rst_n) begin
                    done0 <= 1'b1;
                    done1 <= 1'b1;
                end else if (allocate_here) begin
                    done0 <= 1'b0;
                    done1 <= 1'b0;
                end else begin
                    done0 <= done0 | write0;
                    done1 <= done1 | write1;
                end
            end

            // Merge hit and error flags
            always @(posedge status_clk) begin
                if (record_here) begin
                    hit <= stash_hit;
                    locked <= stash_hit;
                    error <= 1'b0;
                end else begin
                    hit <= hit | hit0 | hit1;
                    locked <= locked | hit0;
                    error <= error | error0 | error1;
                end
            end

            // Store the value and the context
            always @(posedge value_clk) begin
                value <= merge[8];
            end

            always @(posedge context_clk) begin
                stored_context <= allocate_context;
            end

            assign entry_done[entry] = done0 & done1;
            assign entry_hit[entry] = hit;
            assign entry_error[entry] = error;
            assign pending[entry] = ~(done0 & done1);

            assign read_value[entry+1] = read_value[entry] | ({VALUE_WIDTH{retire_pointer[entry]}} & value);
            assign read_context[entry+1] = read_context[entry] | ({CONTEXT_WIDTH{retire_pointer[entry]}} & stored_context);
        end

        for (entry = DEPTH; entry < 16; entry = entry + 1) begin : gen_absent
            assign pending[entry] = 1'b0;
        end
    endgenerate

    // Retire the head once both results are in
    assign retire_valid = retire_enable & ~empty & |(retire_pointer & entry_done);
    assign retire_hit = |(retire_pointer & entry_hit);
    assign retire_error = |(retire_pointer & entry_error);
    assign retire_value = read_value[DEPTH];
    assign retire_context = read_context[DEPTH];

    // Move the pointers and the occupancy
    wire [4:0] count_next = count + {4'b0000, allocate} - {4'b0000, retire_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            allocate_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
            allocate_index <= 4'd0;
            retire_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
            count <= 5'd0;
            full <= 1'b0;
            empty <= 1'b1;
            record <= 1'b0;
        end else begin
            record <= allocate;
            if (allocate) begin
                allocate_pointer <= {allocate_pointer[DEPTH-2:0], allocate_pointer[DEPTH-1]};
                allocate_index <= (allocate_index == LAST_INDEX) ? 4'd0 : allocate_index + 4'd1;
            end
            if (retire_valid) begin
                retire_pointer <= {retire_pointer[DEPTH-2:0], retire_pointer[DEPTH-1]};
            end
            count <= count_next;
            full <= (count_next == FULL_COUNT);
            empty <= (count_next == 5'd0);
        end
    end

endmodule
