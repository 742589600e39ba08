// Command link, core side

module vnm_command_link (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request,
    input  wire        request_write,
    input  wire [4:0]  request_index,
    input  wire [31:0] request_wdata,
    input  wire [31:0] request_key,
    input  wire [31:0] request_value,
    output reg         acknowledge,
    output reg  [31:0] response_rdata,
    output reg         response_error,
    output reg         busy,

    output reg         command_valid,
    output reg         command_write,
    output reg  [4:0]  command_index,
    output reg  [31:0] command_wdata,
    output reg  [31:0] command_key,
    output reg  [31:0] command_value,
    input  wire        command_done,
    input  wire [31:0] command_rdata,
    input  wire        command_error
);

    wire request_synced;
    wire request_rise;
    reg  request_previous;
    reg  ending;

    // Bring the request into the core clock
    vnm_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_synced)
    );

    // Start only on a rising request. The previous value resets to 1, so a
    // request that is still high after a core reset is not taken as new.
    assign request_rise = request_synced & ~request_previous & ~busy & ~acknowledge;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_previous <= 1'b1;
            command_valid <= 1'b0;
        end else begin
            request_previous <= request_synced;
            command_valid <= request_rise;
        end
    end

    // Capture the command fields, which the APB side holds while the request is high
    always @(posedge clk) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_index <= 5'd0;
            command_wdata <= 32'd0;
            command_key <= 32'd0;
            command_value <= 32'd0;
        end else if (request_rise) begin
            command_write <= request_write;
            command_index <= request_index;
            command_wdata <= request_wdata;
            command_key <= request_key;
            command_value <= request_value;
        end
    end

    // Hold the response of the last command. The APB side sees the
    // acknowledge two apb_pclk edges late and can load the response after a
    // core reset has cleared the acknowledge, so the response has no reset
    // and changes only when a command completes.
    always @(posedge clk) begin
        if (command_done) begin
            response_rdata <= command_rdata;
            response_error <= command_error;
        end
    end

    // Acknowledge the command. Busy falls one cycle after the acknowledge
    // rises, so the APB side never sees busy low before it can see the
    // acknowledge.
    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            busy <= 1'b0;
            ending <= 1'b0;
        end else begin
            if (request_rise) begin
                busy <= 1'b1;
            end

            if (command_done) begin
                acknowledge <= 1'b1;
                ending <= 1'b1;
            end else if (ending) begin
                busy <= 1'b0;
                ending <= 1'b0;
            end

            if (acknowledge && !request_synced && !command_done) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
