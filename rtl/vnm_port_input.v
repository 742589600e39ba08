// Lookup port input and hash stage

module vnm_port_input #(
    parameter KEY_WIDTH     = 32,
    parameter CONTEXT_WIDTH = 14
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     core_ready,

    input  wire                     req_valid,
    output wire                     req_ready,
    input  wire [KEY_WIDTH-1:0]     req_key,
    input  wire [CONTEXT_WIDTH-1:0] req_context,

    input  wire [31:0]              seed0,
    input  wire [31:0]              seed1,

    input  wire                     issue_accept,
    output reg                      hashed_valid,
    output reg  [KEY_WIDTH-1:0]     hashed_key,
    output reg  [CONTEXT_WIDTH-1:0] hashed_context,
    output reg  [3:0]               hashed_bank0,
    output reg  [3:0]               hashed_bank1,
    output reg  [7:0]               hashed_bucket0,
    output reg  [7:0]               hashed_bucket1
);

    // Two-entry input buffer
    reg [KEY_WIDTH-1:0]     entry_key0;
    reg [KEY_WIDTH-1:0]     entry_key1;
    reg [CONTEXT_WIDTH-1:0] entry_context0;
    reg [CONTEXT_WIDTH-1:0] entry_context1;
    reg                     write_pointer;
    reg                     read_pointer;
    reg [1:0]               count;
    reg                     ready_register;

    wire push = req_valid & req_ready;
    wire head_valid = (count != 2'd0);
    wire pop = head_valid & (~hashed_valid | issue_accept);
    wire becomes_full = (count == 2'd2 & ~pop) | (count == 2'd1 & push & ~pop);

    // Block transfers at an edge where the logic takes reset
    assign req_ready = ready_register & rst_n;

    // Capture into the free entry whenever ready is high. Only a real
    // transfer moves the write pointer, which keeps req_valid off the gates.
    wire entry0_clk;
    wire entry1_clk;

    vnm_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (~rst_n | (ready_register & ~write_pointer)),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    vnm_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (~rst_n | (ready_register & write_pointer)),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry_key0 <= req_key;
        entry_context0 <= req_context;
    end

    always @(posedge entry1_clk) begin
        entry_key1 <= req_key;
        entry_context1 <= req_context;
    end

    // Track occupancy and the registered ready
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            ready_register <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
            ready_register <= core_ready & ~becomes_full;
        end
    end

    // Hash the head entry for both ways
    wire [KEY_WIDTH-1:0]     head_key = read_pointer ? entry_key1 : entry_key0;
    wire [CONTEXT_WIDTH-1:0] head_context = read_pointer ? entry_context1 : entry_context0;
    wire [31:0]              crc0;
    wire [31:0]              crc1;

    vnm_crc_hash #(
        .KEY_WIDTH  (KEY_WIDTH),
        .POLYNOMIAL (32'h1EDC6F41)
    ) u_hash0 (
        .seed (seed0),
        .key  (head_key),
        .crc  (crc0)
    );

    vnm_crc_hash #(
        .KEY_WIDTH  (KEY_WIDTH),
        .POLYNOMIAL (32'h04C11DB7)
    ) u_hash1 (
        .seed (seed1),
        .key  (head_key),
        .crc  (crc1)
    );

    // Register the hashed lookup with one-hot banks
    always @(posedge clk) begin
        if (!rst_n) begin
            hashed_valid <= 1'b0;
        end else begin
            hashed_valid <= pop | (hashed_valid & ~issue_accept);
        end
    end

    wire hashed_clk;

    vnm_clock_gate u_hashed_gate (
        .clk         (clk),
        .enable      (~rst_n | pop),
        .test_enable (scan_en),
        .gated_clk   (hashed_clk)
    );

    always @(posedge hashed_clk) begin
        hashed_key <= head_key;
        hashed_context <= head_context;
        hashed_bank0 <= 4'b0001 << crc0[9:8];
        hashed_bank1 <= 4'b0001 << crc1[9:8];
        hashed_bucket0 <= crc0[7:0];
        hashed_bucket1 <= crc1[7:0];
    end

endmodule
