// Hsiao (64,57) check bit encoder

module vnm_hsiao_encoder (
    input  wire [56:0] data,
    output wire [6:0]  check
);

    // Build the column table: weight 3 in increasing order, then weight 5, then 7'h7F
    function [398:0] hsiao_columns;
        input integer count;
        integer value;
        integer weight;
        integer position;
        integer rank;
        integer pass;
        begin
            hsiao_columns = {399{1'b0}};
            rank = 0;
            for (pass = 3; pass <= 7; pass = pass + 2) begin
                for (value = 0; value < 128; value = value + 1) begin
                    weight = 0;
                    for (position = 0; position < 7; position = position + 1) begin
                        weight = weight + ((value >> position) & 1);
                    end
                    if (weight == pass && rank < count) begin
                        hsiao_columns[7 * rank +: 7] = value[6:0];
                        rank = rank + 1;
                    end
                end
            end
        end
    endfunction

    localparam [398:0] COLUMNS = hsiao_columns(57);

    genvar bit_index;
    genvar data_index;

    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : check_bit
            wire [56:0] selected;

            // Pick the data bits whose column has this bit set
            for (data_index = 0; data_index < 57; data_index = data_index + 1) begin : term
                assign selected[data_index] = data[data_index] & COLUMNS[7 * data_index + bit_index];
            end

            assign check[bit_index] = ^selected;
        end
    endgenerate

endmodule
