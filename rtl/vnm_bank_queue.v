// Bank lookup queue

module vnm_bank_queue #(
    parameter WIDTH = 44,
    parameter DEPTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head_data
);

    // Count width covers depths up to 15
    localparam COUNT_WIDTH = 4;

    reg [DEPTH-1:0]       write_select;
    reg [DEPTH-1:0]       read_select;
    reg [COUNT_WIDTH-1:0] count;
    reg                   empty_q;

    wire [COUNT_WIDTH-1:0] next_count;
    wire [WIDTH*DEPTH-1:0] head_terms;
    reg  [WIDTH-1:0]       head;

    integer position;

    // Track occupancy
    assign next_count = count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};

    // Rotate one-hot pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= {COUNT_WIDTH{1'b0}};
            empty_q <= 1'b1;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= next_count;
            empty_q <= (next_count == {COUNT_WIDTH{1'b0}});
        end
    end

    assign empty = empty_q;

    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : storage
            reg  [WIDTH-1:0] entry;
            wire             entry_clk;

            // Gate each entry on its own write, and open it during reset
            vnm_clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & write_select[index]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign head_terms[WIDTH*index +: WIDTH] = entry & {WIDTH{read_select[index]}};
        end
    endgenerate

    // Select the head entry
    always @(*) begin
        head = {WIDTH{1'b0}};
        for (position = 0; position < DEPTH; position = position + 1) begin
            head = head | head_terms[WIDTH*position +: WIDTH];
        end
    end

    assign head_data = head;

endmodule
