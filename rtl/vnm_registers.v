// Core registers

module vnm_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_ready,

    input  wire         command_valid,
    input  wire         command_write,
    input  wire [4:0]   command_index,
    input  wire [31:0]  command_wdata,
    output reg          command_done,
    output reg  [31:0]  command_rdata,
    output reg          command_error,

    output reg          engine_start,
    output reg  [1:0]   engine_op,
    output reg          engine_table,
    input  wire         engine_done,
    input  wire [3:0]   result_status,
    input  wire         result_in_stash,
    input  wire         result_way,
    input  wire [1:0]   result_slot,
    input  wire [7:0]   result_bucket,
    input  wire [3:0]   result_kicks,
    input  wire [31:0]  result_value,

    output reg  [31:0]  seed_tx0,
    output reg  [31:0]  seed_tx1,
    output reg  [31:0]  seed_rx0,
    output reg  [31:0]  seed_rx1,
    output reg          geneve,
    output wire         inject_armed,
    output wire         inject_table,
    output wire [13:0]  inject_bits,
    input  wire         inject_issued,
    input  wire         inject_used,

    input  wire [7:0]   tx_stash_valid,
    input  wire [7:0]   rx_stash_valid,
    input  wire [255:0] counts,
    output reg          counter_clear,

    input  wire         tx_error_valid,
    input  wire [2:0]   tx_error_bank,
    input  wire [7:0]   tx_error_bucket,
    input  wire [1:0]   tx_error_slot,
    input  wire         rx_error_valid,
    input  wire [2:0]   rx_error_bank,
    input  wire [7:0]   rx_error_bucket,
    input  wire [1:0]   rx_error_slot
);

    localparam [4:0] INDEX_CMD           = 5'd6;
    localparam [4:0] INDEX_CMD_RESULT    = 5'd7;
    localparam [4:0] INDEX_SEARCH_VALUE  = 5'd8;
    localparam [4:0] INDEX_CTRL          = 5'd9;
    localparam [4:0] INDEX_SEED_TX0      = 5'd12;
    localparam [4:0] INDEX_SEED_TX1      = 5'd13;
    localparam [4:0] INDEX_SEED_RX0      = 5'd14;
    localparam [4:0] INDEX_SEED_RX1      = 5'd15;
    localparam [4:0] INDEX_INJECT        = 5'd16;
    localparam [4:0] INDEX_STASH_COUNT   = 5'd17;
    localparam [4:0] INDEX_ERROR_LOG     = 5'd18;
    localparam [4:0] INDEX_COUNTER_CLEAR = 5'd28;

    localparam [1:0] ENGINE_SEARCH = 2'd2;
    localparam [1:0] ENGINE_CLEAR  = 2'd3;

    localparam [31:0] INJECT_MASK = 32'h80017F7F;

    reg  [3:0]  status;
    reg         in_stash;
    reg         way;
    reg  [1:0]  slot;
    reg  [7:0]  bucket;
    reg  [3:0]  kicks;
    reg  [7:0]  sequence_count;
    reg  [31:0] search_value;
    reg  [31:0] inject;
    reg         inject_rewritten;
    reg  [31:0] error_log;
    reg         engine_waiting;
    reg         seed_command;

    reg         tx_error_seen;
    reg  [12:0] tx_error_place;
    reg         rx_error_seen;
    reg  [12:0] rx_error_place;

    reg  [31:0] read_data;
    reg         read_error;
    wire [3:0]  tx_stash_count;
    wire [3:0]  rx_stash_count;
    wire [2:0]  op;

    assign op = command_wdata[2:0];

    assign inject_armed = inject[31];
    assign inject_table = inject[16];
    assign inject_bits = {inject[14:9], inject[8], inject[6:1], inject[0]};

    function [3:0] population;
        input [7:0] bits;
        integer     index;
        begin
            population = 4'd0;
            for (index = 0; index < 8; index = index + 1) begin
                population = population + {3'd0, bits[index]};
            end
        end
    endfunction

    // Count stash residents
    assign tx_stash_count = population(tx_stash_valid);
    assign rx_stash_count = population(rx_stash_valid);

    // Select the read data
    always @(*) begin
        read_error = 1'b0;
        case (command_index)
            INDEX_CMD_RESULT:   read_data = {sequence_count, kicks, bucket, slot, 1'b0, way, 3'd0, in_stash, status};
            INDEX_SEARCH_VALUE: read_data = search_value;
            INDEX_CTRL:         read_data = {31'd0, geneve};
            INDEX_SEED_TX0:     read_data = seed_tx0;
            INDEX_SEED_TX1:     read_data = seed_tx1;
            INDEX_SEED_RX0:     read_data = seed_rx0;
            INDEX_SEED_RX1:     read_data = seed_rx1;
            INDEX_INJECT:       read_data = inject;
            INDEX_STASH_COUNT:  read_data = {20'd0, rx_stash_count, 4'd0, tx_stash_count};
            INDEX_ERROR_LOG:    read_data = error_log;
            5'd20:              read_data = counts[31:0];
            5'd21:              read_data = counts[63:32];
            5'd22:              read_data = counts[95:64];
            5'd23:              read_data = counts[127:96];
            5'd24:              read_data = counts[159:128];
            5'd25:              read_data = counts[191:160];
            5'd26:              read_data = counts[223:192];
            5'd27:              read_data = counts[255:224];
            default: begin
                read_data = 32'd0;
                read_error = 1'b1;
            end
        endcase
    end

    // Carry out register accesses and hand table commands to the engine
    always @(posedge clk) begin
        if (!rst_n) begin
            command_done <= 1'b0;
            command_rdata <= 32'd0;
            command_error <= 1'b0;
            engine_start <= 1'b0;
            engine_op <= 2'd0;
            engine_table <= 1'b0;
            engine_waiting <= 1'b0;
            seed_command <= 1'b0;
            counter_clear <= 1'b0;
            status <= 4'd0;
            in_stash <= 1'b0;
            way <= 1'b0;
            slot <= 2'd0;
            bucket <= 8'd0;
            kicks <= 4'd0;
            sequence_count <= 8'd0;
            search_value <= 32'd0;
            seed_tx0 <= 32'hFFFFFFFF;
            seed_tx1 <= 32'hFFFFFFFF;
            seed_rx0 <= 32'hFFFFFFFF;
            seed_rx1 <= 32'hFFFFFFFF;
            geneve <= 1'b0;
            inject <= 32'd0;
            inject_rewritten <= 1'b0;
        end else begin
            command_done <= 1'b0;
            engine_start <= 1'b0;
            counter_clear <= 1'b0;

            // Disarm after the write that carried the injection, unless INJECT was written since
            if (inject_issued) begin
                inject_rewritten <= 1'b0;
            end
            if (inject_used && !inject_rewritten) begin
                inject[31] <= 1'b0;
            end

            if (command_valid && !core_ready) begin
                command_done <= 1'b1;
                command_rdata <= 32'd0;
                command_error <= 1'b1;
            end else if (command_valid && !command_write) begin
                command_done <= 1'b1;
                command_rdata <= read_data;
                command_error <= read_error;
            end else if (command_valid) begin
                command_rdata <= 32'd0;
                command_error <= 1'b0;
                case (command_index)
                    INDEX_CMD: begin
                        if ((op != 3'd0) && (op <= 3'd4)) begin
                            engine_start <= 1'b1;
                            engine_op <= op[1:0] - 2'd1;
                            engine_table <= command_wdata[8];
                            engine_waiting <= 1'b1;
                            seed_command <= 1'b0;
                        end else begin
                            command_done <= 1'b1;
                            command_error <= 1'b1;
                        end
                    end
                    INDEX_CTRL: begin
                        geneve <= command_wdata[0];
                        sequence_count <= sequence_count + 8'd1;
                        command_done <= 1'b1;
                    end
                    INDEX_SEED_TX0, INDEX_SEED_TX1, INDEX_SEED_RX0, INDEX_SEED_RX1: begin
                        case (command_index)
                            INDEX_SEED_TX0: seed_tx0 <= command_wdata;
                            INDEX_SEED_TX1: seed_tx1 <= command_wdata;
                            INDEX_SEED_RX0: seed_rx0 <= command_wdata;
                            default:        seed_rx1 <= command_wdata;
                        endcase
                        engine_start <= 1'b1;
                        engine_op <= ENGINE_CLEAR;
                        engine_table <= command_index[1];
                        engine_waiting <= 1'b1;
                        seed_command <= 1'b1;
                    end
                    INDEX_INJECT: begin
                        inject <= command_wdata & INJECT_MASK;
                        inject_rewritten <= 1'b1;
                        command_done <= 1'b1;
                    end
                    INDEX_ERROR_LOG: begin
                        command_done <= 1'b1;
                    end
                    INDEX_COUNTER_CLEAR: begin
                        counter_clear <= 1'b1;
                        command_done <= 1'b1;
                    end
                    default: begin
                        command_done <= 1'b1;
                        command_error <= 1'b1;
                    end
                endcase
            end

            // Publish the outcome. A seed write only counts in the sequence.
            if (engine_waiting && engine_done) begin
                engine_waiting <= 1'b0;
                command_done <= 1'b1;
                sequence_count <= sequence_count + 8'd1;
                if (!seed_command) begin
                    status <= result_status;
                    in_stash <= result_in_stash;
                    way <= result_way;
                    slot <= result_slot;
                    bucket <= result_bucket;
                    kicks <= result_kicks;
                    if (engine_op == ENGINE_SEARCH) begin
                        search_value <= result_value;
                    end
                end
            end
        end
    end

    // Register the lookup error reports
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_error_seen <= 1'b0;
            tx_error_place <= 13'd0;
            rx_error_seen <= 1'b0;
            rx_error_place <= 13'd0;
        end else begin
            tx_error_seen <= tx_error_valid;
            tx_error_place <= {tx_error_bank, tx_error_bucket, tx_error_slot};
            rx_error_seen <= rx_error_valid;
            rx_error_place <= {rx_error_bank, rx_error_bucket, rx_error_slot};
        end
    end

    // Log the first uncorrectable error, TX first when both arrive together
    always @(posedge clk) begin
        if (!rst_n) begin
            error_log <= 32'd0;
        end else if (command_valid && command_write && (command_index == INDEX_ERROR_LOG) && core_ready) begin
            error_log <= 32'd0;
        end else if (!error_log[31]) begin
            if (tx_error_seen) begin
                error_log <= {1'b1, 14'd0, 1'b0, 1'b0, tx_error_place[12:10], 2'd0, tx_error_place[9:2], tx_error_place[1:0]};
            end else if (rx_error_seen) begin
                error_log <= {1'b1, 14'd0, 1'b1, 1'b0, rx_error_place[12:10], 2'd0, rx_error_place[9:2], rx_error_place[1:0]};
            end
        end
    end

endmodule
