// Lookup issue stage

module vnm_issue #(
    parameter KEY_WIDTH        = 32,
    parameter VALUE_WIDTH      = 24,
    parameter BANK_QUEUE_DEPTH = 12
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire                       hashed_valid,
    input  wire [KEY_WIDTH-1:0]       hashed_key,
    input  wire [3:0]                 hashed_bank0,
    input  wire [3:0]                 hashed_bank1,
    input  wire [7:0]                 hashed_bucket0,
    input  wire [7:0]                 hashed_bucket1,
    output wire                       issue_accept,

    input  wire [7:0]                 stash_valid,
    input  wire [8*KEY_WIDTH-1:0]     stash_key,
    input  wire [8*VALUE_WIDTH-1:0]   stash_value,
    output reg                        stash_hit,
    output reg  [VALUE_WIDTH-1:0]     stash_value_found,

    input  wire                       rob_full,
    input  wire [3:0]                 rob_index,

    input  wire [7:0]                 credit,

    output reg  [7:0]                 request_valid,
    output reg  [KEY_WIDTH-1:0]       request_key,
    output reg  [3:0]                 request_tag,
    output reg  [7:0]                 request_bucket0,
    output reg  [7:0]                 request_bucket1
);

    wire [7:0] credit_available;
    wire [7:0] bank_select = {hashed_bank1, hashed_bank0};

    // Both banks need a credit and the reorder buffer a free entry
    wire way0_ready = |(hashed_bank0 & credit_available[3:0]);
    wire way1_ready = |(hashed_bank1 & credit_available[7:4]);

    assign issue_accept = hashed_valid & way0_ready & way1_ready & ~rob_full;

    // Count credits per partition, up to 15
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_credit
            reg  [3:0] count;
            reg        available;
            wire       send = issue_accept & bank_select[bank];
            wire       gain = credit[bank] & ~send;
            wire       spend = send & ~credit[bank];
            wire [3:0] count_next = gain ? count + 4'd1 : (spend ? count - 4'd1 : count);

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= BANK_QUEUE_DEPTH;
                    available <= 1'b1;
                end else begin
                    count <= count_next;
                    available <= (count_next != 4'd0);
                end
            end

            assign credit_available[bank] = available;
        end
    endgenerate

    // Probe the stash, lowest matching entry first
    wire [7:0] stash_match;
    wire [7:0] stash_first;
    wire [VALUE_WIDTH-1:0] stash_term [0:8];

    assign stash_term[0] = {VALUE_WIDTH{1'b0}};

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_stash
            assign stash_match[entry] = stash_valid[entry] & (stash_key[entry*KEY_WIDTH +: KEY_WIDTH] == hashed_key);
            if (entry == 0) begin : gen_first
                assign stash_first[entry] = stash_match[entry];
            end else begin : gen_later
                assign stash_first[entry] = stash_match[entry] & ~(|stash_match[entry-1:0]);
            end
            assign stash_term[entry+1] = stash_term[entry] | ({VALUE_WIDTH{stash_first[entry]}} & stash_value[entry*VALUE_WIDTH +: VALUE_WIDTH]);
        end
    endgenerate

    // Register the probe at the issue edge, so that the reorder buffer takes
    // it one cycle after the allocation instead of through the 16-entry fanout
    always @(posedge clk) begin
        stash_hit <= |stash_match;
        stash_value_found <= stash_term[8];
    end

    // Register the request for the partitions
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 8'h00;
        end else begin
            request_valid <= {8{issue_accept}} & bank_select;
        end
    end

    always @(posedge clk) begin
        request_key <= hashed_key;
        request_tag <= rob_index;
        request_bucket0 <= hashed_bucket0;
        request_bucket1 <= hashed_bucket1;
    end

endmodule
