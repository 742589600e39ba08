// Response crossbar with repeater registers

module vnm_response_xbar #(
    parameter VALUE_WIDTH = 24
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [7:0]               rsp_valid,
    input  wire [7:0]               rsp_port,
    input  wire [31:0]              rsp_tag,
    input  wire [7:0]               rsp_hit,
    input  wire [8*VALUE_WIDTH-1:0] rsp_value,
    input  wire [7:0]               rsp_corrected,
    input  wire [7:0]               rsp_error,
    input  wire [15:0]              rsp_err_slot,
    input  wire [63:0]              rsp_bucket,
    input  wire [7:0]               lk0_credit,
    input  wire [7:0]               lk1_credit,

    input  wire [7:0]               upd_rsp_valid,
    input  wire [7:0]               upd_rsp_found,
    input  wire [15:0]              upd_rsp_found_slot,
    input  wire [7:0]               upd_rsp_free,
    input  wire [15:0]              upd_rsp_free_slot,
    input  wire [7:0]               upd_rsp_done,
    input  wire [455:0]             upd_rsp_data,
    input  wire [7:0]               upd_rsp_data_error,
    input  wire [7:0]               upd_rsp_corrected,

    output reg  [7:0]               result_valid,
    output reg  [7:0]               result_port,
    output reg  [31:0]              result_tag,
    output reg  [7:0]               result_hit,
    output reg  [8*VALUE_WIDTH-1:0] result_value,
    output reg  [7:0]               result_error,
    output reg  [7:0]               credit0,
    output reg  [7:0]               credit1,

    output wire [7:0]               result_corrected,
    output wire [7:0]               error_seen,
    output wire [63:0]              error_buckets,
    output wire [15:0]              error_slots,

    output reg  [7:0]               update_valid,
    output reg  [7:0]               update_found,
    output reg  [15:0]              update_found_slot,
    output reg  [7:0]               update_free,
    output reg  [15:0]              update_free_slot,
    output reg  [7:0]               update_done,
    output reg  [455:0]             update_data,
    output reg  [7:0]               update_data_error,
    output reg  [7:0]               update_corrected
);

    reg [7:0]  result_corrected_flag;
    reg [15:0] result_err_slot;
    reg [63:0] result_bucket;

    reg [7:0]   near_valid;
    reg [7:0]   near_found;
    reg [15:0]  near_found_slot;
    reg [7:0]   near_free;
    reg [15:0]  near_free_slot;
    reg [7:0]   near_done;
    reg [455:0] near_data;
    reg [7:0]   near_data_error;
    reg [7:0]   near_corrected;

    // Repeat every partition output once
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 8'h00;
            credit0 <= 8'h00;
            credit1 <= 8'h00;
            near_valid <= 8'h00;
        end else begin
            result_valid <= rsp_valid;
            credit0 <= lk0_credit;
            credit1 <= lk1_credit;
            near_valid <= upd_rsp_valid;
        end
    end

    always @(posedge clk) begin
        result_port <= rsp_port;
        result_tag <= rsp_tag;
        result_hit <= rsp_hit;
        result_value <= rsp_value;
        result_error <= rsp_error;
        result_corrected_flag <= rsp_corrected;
        result_err_slot <= rsp_err_slot;
        result_bucket <= rsp_bucket;
        near_found <= upd_rsp_found;
        near_found_slot <= upd_rsp_found_slot;
        near_free <= upd_rsp_free;
        near_free_slot <= upd_rsp_free_slot;
        near_done <= upd_rsp_done;
        near_data <= upd_rsp_data;
        near_data_error <= upd_rsp_data_error;
        near_corrected <= upd_rsp_corrected;
    end

    // Repeat update responses a second time. With one stage, the far
    // partitions' responses and the engine's merge missed setup by 117 ps
    // after the top's clock tree (run T12). The engine waits on the valid
    // strobe, so the extra cycle changes no command's outcome.
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 8'h00;
        end else begin
            update_valid <= near_valid;
        end
    end

    always @(posedge clk) begin
        update_found <= near_found;
        update_found_slot <= near_found_slot;
        update_free <= near_free;
        update_free_slot <= near_free_slot;
        update_done <= near_done;
        update_data <= near_data;
        update_data_error <= near_data_error;
        update_corrected <= near_corrected;
    end

    // Flag corrected bucket reads per partition
    assign result_corrected = result_valid & result_corrected_flag;

    // Pass every partition's uncorrectable error to the log, which selects among them
    assign error_seen = result_valid & result_error;
    assign error_buckets = result_bucket;
    assign error_slots = result_err_slot;

endmodule
