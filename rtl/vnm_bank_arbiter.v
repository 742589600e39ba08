// Bank macro access arbiter

module vnm_bank_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear_request,
    input  wire       write_request,
    input  wire       read_request,
    input  wire [1:0] lookup_request,
    output wire       clear_grant,
    output wire       write_grant,
    output wire       read_grant,
    output wire [1:0] lookup_grant
);

    reg next_port;

    wire update_busy;

    // Serve the update unit first
    assign clear_grant = clear_request;
    assign write_grant = write_request & ~clear_request;
    assign read_grant = read_request & ~clear_request & ~write_request;
    assign update_busy = clear_request | write_request | read_request;

    // Alternate between the two lookup queues
    assign lookup_grant[0] = ~update_busy & lookup_request[0] & (~lookup_request[1] | ~next_port);
    assign lookup_grant[1] = ~update_busy & lookup_request[1] & (~lookup_request[0] | next_port);

    always @(posedge clk) begin
        if (!rst_n) begin
            next_port <= 1'b0;
        end else if (|lookup_grant) begin
            next_port <= lookup_grant[0];
        end
    end

endmodule
