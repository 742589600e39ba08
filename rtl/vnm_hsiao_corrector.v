// Hsiao (64,57) single error corrector

module vnm_hsiao_corrector (
    input  wire [56:0] data,
    input  wire [6:0]  syndrome,
    output wire [56:0] corrected,
    output wire        single_error,
    output wire        uncorrectable
);

    // Build the column table, identical to the encoder's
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

    wire [56:0] flip;

    genvar data_index;

    // Flip the data bit whose column equals the syndrome
    generate
        for (data_index = 0; data_index < 57; data_index = data_index + 1) begin : decode
            assign flip[data_index] = (syndrome == COLUMNS[7 * data_index +: 7]);
        end
    endgenerate

    assign corrected = data ^ flip;

    // Classify by syndrome weight
    assign single_error = ^syndrome;
    assign uncorrectable = (|syndrome) & ~single_error;

endmodule
