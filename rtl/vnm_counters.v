// Lookup and error counters

module vnm_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,

    input  wire [1:0]   tx_retire_valid,
    input  wire [1:0]   tx_retire_hit,
    input  wire [1:0]   tx_retire_error,
    input  wire [1:0]   rx_retire_valid,
    input  wire [1:0]   rx_retire_hit,
    input  wire [1:0]   rx_retire_error,
    input  wire [7:0]   tx_result_corrected,
    input  wire [7:0]   rx_result_corrected,
    input  wire [7:0]   tx_command_corrected,
    input  wire [7:0]   rx_command_corrected,

    output wire [255:0] counts
);

    reg [1:0]  tx_lookups;
    reg [1:0]  tx_hits;
    reg [1:0]  tx_errors;
    reg [15:0] tx_corrected;
    reg [1:0]  rx_lookups;
    reg [1:0]  rx_hits;
    reg [1:0]  rx_errors;
    reg [15:0] rx_corrected;
    reg [39:0] increments;

    function [4:0] population;
        input [15:0] bits;
        integer      index;
        begin
            population = 5'd0;
            for (index = 0; index < 16; index = index + 1) begin
                population = population + {4'd0, bits[index]};
            end
        end
    endfunction

    // Register the events
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_lookups <= 2'b00;
            tx_hits <= 2'b00;
            tx_errors <= 2'b00;
            tx_corrected <= 16'h0000;
            rx_lookups <= 2'b00;
            rx_hits <= 2'b00;
            rx_errors <= 2'b00;
            rx_corrected <= 16'h0000;
        end else begin
            tx_lookups <= tx_retire_valid;
            tx_hits <= tx_retire_valid & tx_retire_hit;
            tx_errors <= tx_retire_valid & tx_retire_error;
            tx_corrected <= {tx_command_corrected, tx_result_corrected};
            rx_lookups <= rx_retire_valid;
            rx_hits <= rx_retire_valid & rx_retire_hit;
            rx_errors <= rx_retire_valid & rx_retire_error;
            rx_corrected <= {rx_command_corrected, rx_result_corrected};
        end
    end

    // Count the events of each counter
    always @(posedge clk) begin
        if (!rst_n) begin
            increments <= 40'd0;
        end else begin
            increments <= {population({14'd0, rx_errors}),
                           population(rx_corrected),
                           population({14'd0, rx_hits}),
                           population({14'd0, rx_lookups}),
                           population({14'd0, tx_errors}),
                           population(tx_corrected),
                           population({14'd0, tx_hits}),
                           population({14'd0, tx_lookups})};
        end
    end

    // Add and stop at the maximum
    genvar counter;

    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : gen_counter
            reg  [31:0] count;
            wire [32:0] sum;

            assign sum = {1'b0, count} + {28'd0, increments[5*counter +: 5]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (clear) begin
                    count <= 32'd0;
                end else if (sum[32]) begin
                    count <= 32'hFFFFFFFF;
                end else begin
                    count <= sum[31:0];
                end
            end

            assign counts[32*counter +: 32] = count;
        end
    endgenerate

endmodule
