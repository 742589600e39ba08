// TX result formatting and response register

module vnm_tx_result (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        geneve,

    input  wire        retire_valid,
    input  wire        retire_hit,
    input  wire [23:0] retire_value,
    input  wire        retire_error,
    input  wire [13:0] retire_context,
    output reg         retire_enable,

    output reg         rsp_valid,
    input  wire        rsp_ready,
    output reg         rsp_hit,
    output reg         rsp_error,
    output reg  [23:0] rsp_vni,
    output wire [63:0] rsp_header,
    output wire [15:0] rsp_udp_sport,

    output wire        event_valid,
    output wire        event_hit,
    output wire        event_error
);

    // Retired lookup
    reg        retired_valid;
    reg        retired_hit;
    reg        retired_error;
    reg [23:0] retired_vni;
    reg [13:0] retired_flow;

    // Skid entry behind the response register
    reg        skid_valid;
    reg        skid_hit;
    reg        skid_error;
    reg [23:0] skid_vni;
    reg        skid_vxlan;
    reg        skid_geneve;
    reg [13:0] skid_flow;

    // Header flag bits of the response register
    reg        rsp_vxlan;
    reg        rsp_geneve;
    reg [13:0] rsp_flow;

    // Format the retired lookup
    wire format_vxlan = retired_hit & ~geneve;
    wire format_geneve = retired_hit & geneve;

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
        retired_vni <= retire_value;
        retired_flow <= retire_context;
    end

    always @(posedge skid_clk) begin
        skid_hit <= retired_hit;
        skid_error <= retired_error;
        skid_vni <= retired_vni;
        skid_vxlan <= format_vxlan;
        skid_geneve <= format_geneve;
        skid_flow <= retired_flow;
    end

    always @(posedge clk) begin
        if (advance & skid_valid) begin
            rsp_hit <= skid_hit;
            rsp_error <= skid_error;
            rsp_vni <= skid_vni;
            rsp_vxlan <= skid_vxlan;
            rsp_geneve <= skid_geneve;
            rsp_flow <= skid_flow;
        end else if (advance) begin
            rsp_hit <= retired_hit;
            rsp_error <= retired_error;
            rsp_vni <= retired_vni;
            rsp_vxlan <= format_vxlan;
            rsp_geneve <= format_geneve;
            rsp_flow <= retired_flow;
        end
    end

    // Drive the header straight from the flag registers
    assign rsp_header = {{8{rsp_vxlan}} & 8'h08, 8'h00, {16{rsp_geneve}} & 16'h6558, rsp_vni, 8'h00};
    assign rsp_udp_sport = {2'b11, rsp_flow};

    // Report each response that leaves the port
    assign event_valid = rsp_valid & rsp_ready;
    assign event_hit = rsp_hit;
    assign event_error = rsp_error;

endmodule
