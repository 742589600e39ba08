// APB slave and command requester

module vnm_apb_slave (
    input  wire        apb_pclk,
    input  wire        apb_rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,

    input  wire        core_ready,
    input  wire        core_busy,

    output reg         request,
    output reg         request_write,
    output reg  [4:0]  request_index,
    output reg  [31:0] request_wdata,
    output reg  [31:0] key,
    output reg  [31:0] value,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    localparam [31:0] ID_VALUE = 32'h564E4D01;

    localparam [4:0] INDEX_ID            = 5'd0;
    localparam [4:0] INDEX_STATUS        = 5'd1;
    localparam [4:0] INDEX_KEY           = 5'd4;
    localparam [4:0] INDEX_VALUE         = 5'd5;
    localparam [4:0] INDEX_CMD           = 5'd6;
    localparam [4:0] INDEX_CMD_RESULT    = 5'd7;
    localparam [4:0] INDEX_SEARCH_VALUE  = 5'd8;
    localparam [4:0] INDEX_CTRL          = 5'd9;
    localparam [4:0] INDEX_SEED_TX0      = 5'd12;
    localparam [4:0] INDEX_SEED_RX1      = 5'd15;
    localparam [4:0] INDEX_INJECT        = 5'd16;
    localparam [4:0] INDEX_STASH_COUNT   = 5'd17;
    localparam [4:0] INDEX_ERROR_LOG     = 5'd18;
    localparam [4:0] INDEX_TX_LOOKUPS    = 5'd20;
    localparam [4:0] INDEX_RX_ERRORS     = 5'd27;
    localparam [4:0] INDEX_COUNTER_CLEAR = 5'd28;

    wire       ready_synced;
    wire       busy_synced;
    wire       acknowledge_synced;
    wire [4:0] index;
    wire       in_map;
    wire       local_read;
    wire       local_write;
    wire       core_read;
    wire       core_write;
    wire       command_op_valid;
    reg        ready;
    reg        waiting;
    reg [31:0] local_data;

    // Bring the core levels into the APB clock
    vnm_sync #(
        .WIDTH (1)
    ) u_ready_sync (
        .clk (apb_pclk),
        .d   (core_ready),
        .q   (ready_synced)
    );

    vnm_sync #(
        .WIDTH (1)
    ) u_busy_sync (
        .clk (apb_pclk),
        .d   (core_busy),
        .q   (busy_synced)
    );

    vnm_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (apb_pclk),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    // Decode the address
    assign index = apb_paddr[6:2];
    assign in_map = (apb_paddr[11:7] == 5'd0);
    assign command_op_valid = (apb_pwdata[2:0] != 3'd0) && (apb_pwdata[2:0] <= 3'd4);

    assign local_read = in_map && ((index == INDEX_ID) || (index == INDEX_STATUS) ||
                                   (index == INDEX_KEY) || (index == INDEX_VALUE));
    assign local_write = in_map && ((index == INDEX_KEY) || (index == INDEX_VALUE));

    assign core_read = in_map && ((index == INDEX_CMD_RESULT) || (index == INDEX_SEARCH_VALUE) ||
                                  (index == INDEX_CTRL) ||
                                  ((index >= INDEX_SEED_TX0) && (index <= INDEX_SEED_RX1)) ||
                                  (index == INDEX_INJECT) || (index == INDEX_STASH_COUNT) ||
                                  (index == INDEX_ERROR_LOG) ||
                                  ((index >= INDEX_TX_LOOKUPS) && (index <= INDEX_RX_ERRORS)));
    assign core_write = in_map && (((index == INDEX_CMD) && command_op_valid) ||
                                   (index == INDEX_CTRL) ||
                                   ((index >= INDEX_SEED_TX0) && (index <= INDEX_SEED_RX1)) ||
                                   (index == INDEX_INJECT) || (index == INDEX_ERROR_LOG) ||
                                   (index == INDEX_COUNTER_CLEAR));

    // Select the local read data
    always @(*) begin
        case (index)
            INDEX_ID:     local_data = ID_VALUE;
            INDEX_STATUS: local_data = {30'd0, busy_synced, ready_synced};
            INDEX_KEY:    local_data = key;
            INDEX_VALUE:  local_data = value;
            default:      local_data = 32'd0;
        endcase
    end

    // Hold pready low during the APB reset
    assign apb_pready = ready & apb_rst_n;

    // Run the transfer
    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            ready <= 1'b0;
            waiting <= 1'b0;
            request <= 1'b0;
            request_write <= 1'b0;
            request_index <= 5'd0;
            request_wdata <= 32'd0;
            key <= 32'd0;
            value <= 32'd0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else if (ready) begin
            if (apb_penable) begin
                ready <= 1'b0;
            end
        end else if (waiting) begin
            if (!ready_synced) begin
                waiting <= 1'b0;
                request <= 1'b0;
                ready <= 1'b1;
                apb_prdata <= 32'd0;
                apb_pslverr <= 1'b1;
            end else if (request && acknowledge_synced) begin
                waiting <= 1'b0;
                request <= 1'b0;
                ready <= 1'b1;
                apb_prdata <= response_rdata;
                apb_pslverr <= response_error;
            end else if (!request && !acknowledge_synced && !busy_synced) begin
                request <= 1'b1;
            end
        // Start on psel alone, so that a setup phase that fell in the reset
        // synchronizer's last cycles is still taken in its access phase
        end else if (apb_psel) begin
            if (apb_pwrite ? core_write : core_read) begin
                if (ready_synced) begin
                    waiting <= 1'b1;
                    request_write <= apb_pwrite;
                    request_index <= index;
                    request_wdata <= apb_pwdata;
                end else begin
                    ready <= 1'b1;
                    apb_prdata <= 32'd0;
                    apb_pslverr <= 1'b1;
                end
            end else if (apb_pwrite ? local_write : local_read) begin
                ready <= 1'b1;
                apb_prdata <= apb_pwrite ? 32'd0 : local_data;
                apb_pslverr <= 1'b0;
                if (apb_pwrite && (index == INDEX_KEY)) begin
                    key <= apb_pwdata;
                end
                if (apb_pwrite && (index == INDEX_VALUE)) begin
                    value <= apb_pwdata;
                end
            end else begin
                ready <= 1'b1;
                apb_prdata <= 32'd0;
                apb_pslverr <= 1'b1;
            end
        end
    end

endmodule
