// Table stash

module vnm_stash #(
    parameter KEY_WIDTH   = 32,
    parameter VALUE_WIDTH = 24
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             scan_en,

    input  wire                             clear,
    input  wire                             write,
    input  wire [2:0]                       write_index,
    input  wire [KEY_WIDTH+VALUE_WIDTH-1:0] write_entry,
    input  wire                             remove,
    input  wire [2:0]                       remove_index,

    output wire [7:0]                       valid,
    output wire [8*KEY_WIDTH-1:0]           key,
    output wire [8*VALUE_WIDTH-1:0]         value
);

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
            reg                   entry_valid;
            reg [KEY_WIDTH-1:0]   entry_key;
            reg [VALUE_WIDTH-1:0] entry_value;
            wire                  load;
            wire                  entry_clock;

            assign load = write & (write_index == entry);

            // Open the gate during reset so that the entry takes its reset value
            vnm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            // Hold key and value
            always @(posedge entry_clock) begin
                if (!rst_n) begin
                    entry_key <= {KEY_WIDTH{1'b0}};
                    entry_value <= {VALUE_WIDTH{1'b0}};
                end else begin
                    entry_key <= write_entry[KEY_WIDTH+VALUE_WIDTH-1:VALUE_WIDTH];
                    entry_value <= write_entry[VALUE_WIDTH-1:0];
                end
            end

            // Track occupancy
            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid <= 1'b0;
                end else if (clear) begin
                    entry_valid <= 1'b0;
                end else if (load) begin
                    entry_valid <= 1'b1;
                end else if (remove && (remove_index == entry)) begin
                    entry_valid <= 1'b0;
                end
            end

            assign valid[entry] = entry_valid;
            assign key[entry*KEY_WIDTH +: KEY_WIDTH] = entry_key;
            assign value[entry*VALUE_WIDTH +: VALUE_WIDTH] = entry_value;
        end
    endgenerate

endmodule
