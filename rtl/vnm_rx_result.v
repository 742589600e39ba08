// RX result formatting and response register

module vnm_rx_result (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        retire_valid,
    input  wire        retire_hit,
    input  wire [31:0] retire_value,
    input  wire        retire_error,
    input  wire [31:0] retire_context,
    output reg         retire_enable,

    output reg         rsp_valid,
    input  wire        rsp_ready,
    output reg         rsp_hit,
    output reg         rsp_drop,
    output reg         rsp_error,
    output wire [11:0] rsp_tenant,
    output wire [19:0] rsp_job,

    output wire        event_valid,
    output wire        event_hit,
    output wire        event_error
);

    // Retired lookup
    reg        retired_valid;
    reg        retired_hit;
    reg        retired_error;
    reg [31:0] retired_value;
    reg [31:0] retired_inner;

    // Skid entry behind the response register
    reg        skid_valid;
    reg        skid_hit;
    reg        skid_drop;
    reg        skid_error;
    reg [31:0] skid_value;

    reg [31:0] rsp_value;

    // Drop on a miss or on an inner identifier mismatch
    wire format_drop = ~retired_hit | (retired_value != retired_inner);

    // Steer the retired lookup and the skid entry
    wire advance = ~rsp_valid | rsp_ready;
    wire retired_moves = retired_valid & (~skid_valid | advance);
    wire skid_load = retired_valid & (advance ? skid_valid : ~skid_valid);
    wire retired_valid_next = retire_valid | (retired_valid & ~retired_moves);
    wire skid_valid_next = advance ? (skid_valid & retired_valid) : (skid_valid | retired_valid);
    wire rsp_valid_next = advance ? (skid_valid | retired_valid) : 1'b1;

    // Allow a retire only while the retired, response and skid registers
    // cannot all be full after this edge. This keeps rsp_ready away from the
    // reorder buffer and still lets one response leave every cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            retired_valid <= 1'b0;
            skid_valid <= 1'b0;
            rsp_valid <= 1'b0;
            retire_enable <= 1'b1;
        end else begin
            retired_valid <= retired_valid_next;
            skid_valid <= skid_valid_next;
            rsp_valid <= rsp_valid_next;
            retire_enable <= ~(retired_valid_next & skid_valid_next);
        end
    end

    // Gate the retired and skid registers
    wire retired_clk;
    wire skid_clk;

    vnm_clock_gate u_retired_gate (
        .clk         (clk),
        .enable      (~rst_n | retire_valid),
        .test_enable (scan_en),
        .gated_clk   (retired_clk)
    );

    vnm_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~rst_n | skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge retired_clk) begin
        retired_hit <= retire_hit;
        retired_error <= retire_error;
        retired_value <= retire_value;
        retired_inner <= retire_context;
    end

    always @(posedge skid_clk) begin
        skid_hit <= retired_hit;
        skid_drop <= format_drop;
        skid_error <= retired_error;
        skid_value <= retired_value;
    end

    always @(posedge clk) begin
        if (advance & skid_valid) begin
            rsp_hit <= skid_hit;
            rsp_drop <= skid_drop;
            rsp_error <= skid_error;
            rsp_value <= skid_value;
        end else if (advance) begin
            rsp_hit <= retired_hit;
            rsp_drop <= format_drop;
            rsp_error <= retired_error;
            rsp_value <= retired_value;
        end
    end

    assign rsp_tenant = rsp_value[31:20];
    assign rsp_job = rsp_value[19:0];

    // Report each response that leaves the port
    assign event_valid = rsp_valid & rsp_ready;
    assign event_hit = rsp_hit;
    assign event_error = rsp_error;

endmodule
