// Seeded CRC hash

module vnm_crc_hash #(
    parameter KEY_WIDTH = 32,
    parameter [31:0] POLYNOMIAL = 32'h1EDC6F41
) (
    input  wire [31:0]          seed,
    input  wire [KEY_WIDTH-1:0] key,
    output wire [31:0]          crc
);

    // Shift the key in serially, MSB first
    function [31:0] serial_crc;
        input [31:0]          start;
        input [KEY_WIDTH-1:0] data;
        integer               index;
        reg                   feedback;
        begin
            serial_crc = start;
            for (index = KEY_WIDTH - 1; index >= 0; index = index - 1) begin
                feedback = serial_crc[31] ^ data[index];
                serial_crc = {serial_crc[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
            end
        end
    endfunction

    // Find the seed bits that reach one CRC bit
    function [31:0] seed_mask;
        input integer output_bit;
        integer       source;
        reg [31:0]    column;
        begin
            for (source = 0; source < 32; source = source + 1) begin
                column = serial_crc(32'h1 << source, {KEY_WIDTH{1'b0}});
                seed_mask[source] = column[output_bit];
            end
        end
    endfunction

    // Find the key bits that reach one CRC bit
    function [KEY_WIDTH-1:0] key_mask;
        input integer         output_bit;
        integer               source;
        reg [31:0]            column;
        reg [KEY_WIDTH-1:0]   unit;
        begin
            for (source = 0; source < KEY_WIDTH; source = source + 1) begin
                unit = {{(KEY_WIDTH - 1){1'b0}}, 1'b1} << source;
                column = serial_crc(32'h0, unit);
                key_mask[source] = column[output_bit];
            end
        end
    endfunction

    // The CRC is linear in seed and key, so each bit is one balanced XOR tree
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_bit
            localparam [31:0]          SEED_MASK = seed_mask(bit_index);
            localparam [KEY_WIDTH-1:0] KEY_MASK  = key_mask(bit_index);

            assign crc[bit_index] = (^(seed & SEED_MASK)) ^ (^(key & KEY_MASK));
        end
    endgenerate

endmodule
