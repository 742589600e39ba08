// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 2;
    parameter MAX_LENGTH = 4096;
    parameter COMPARE_BITS = 512;
    parameter SEED = 1;

    localparam CYCLES = 2 * MAX_LENGTH + COMPARE_BITS + 2;

    reg clk = 1'b0;
    reg apb_pclk = 1'b0;
    reg rst_n = 1'b1;
    reg apb_presetn = 1'b1;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

`include "hookup.vh"

    // Points where the shift is observed: the chain outputs, then the probes
    // inside the netlist, where probe k lies on chain k
    localparam POINTS = CHAINS + PROBES;
    wire [POINTS-1:0] points = {probes, scan_out};

    // Shift clocks, both at 10 ns and in phase
    always #5 clk = ~clk;
    always #5 apb_pclk = ~apb_pclk;

    reg [CHAINS-1:0] applied [0:CYCLES-1];
    reg [POINTS-1:0] reference;
    integer length [0:POINTS-1];
    integer compared [0:POINTS-1];
    integer mismatches [0:POINTS-1];
    integer unknown [0:POINTS-1];
    integer seed;
    integer cycle;
    integer point;
    integer chain;
    integer finished;
    integer failed;
    integer flops;
    reg observed;
    reg expected;
    reg [8*4-1:0] verdict;

    initial begin
        seed = SEED;
        for (point = 0; point < POINTS; point = point + 1) begin
            length[point] = 0;
            compared[point] = 0;
            mismatches[point] = 0;
            unknown[point] = 0;
        end
        $display("scan_shift: %0d chains and %0d probes, flush of %0d cycles, then a marker and %0d compared bits",
                 CHAINS, PROBES, MAX_LENGTH, COMPARE_BITS);

        finished = 0;
        for (cycle = 0; cycle < CYCLES && finished < POINTS; cycle = cycle + 1) begin

            // Drive zeros to flush, then a one on every chain, then random bits
            if (cycle < MAX_LENGTH)
                scan_in = {CHAINS{1'b0}};
            else if (cycle == MAX_LENGTH)
                scan_in = {CHAINS{1'b1}};
            else
                scan_in = $random(seed);
            applied[cycle] = scan_in;

            // Sample what the edge moved
            @(posedge clk);
            @(negedge clk);

            if (cycle == MAX_LENGTH - 1) begin
                reference = points;
                $display("scan_shift: flushed, scan_out is %b", scan_out);
            end

            // Time the marker to each point, then compare the random bits
            // that follow it with what went in
            if (cycle >= MAX_LENGTH) begin
                finished = 0;
                for (point = 0; point < POINTS; point = point + 1) begin
                    chain = point < CHAINS ? point : point - CHAINS;
                    observed = points[point];
                    if (observed !== 1'b0 && observed !== 1'b1) begin
                        unknown[point] = unknown[point] + 1;
                    end else if (reference[point] !== 1'b0 && reference[point] !== 1'b1) begin
                        unknown[point] = unknown[point] + 1;
                    end else if (length[point] == 0) begin
                        if (observed !== reference[point]) begin
                            length[point] = cycle - MAX_LENGTH + 1;
                            if (point < CHAINS)
                                $display("scan_shift: marker out of chain %0d after %0d edges", chain, length[point]);
                        end
                    end else if (compared[point] < COMPARE_BITS) begin
                        expected = applied[cycle - length[point] + 1][chain] ^ reference[point];
                        if (observed !== expected)
                            mismatches[point] = mismatches[point] + 1;
                        compared[point] = compared[point] + 1;
                    end
                    if (compared[point] == COMPARE_BITS || unknown[point] != 0)
                        finished = finished + 1;
                end
            end

            if (cycle % 1000 == 999) begin
                $display("scan_shift: %0d cycles at %0.0f ns", cycle + 1, $realtime);
                $fflush;
            end
        end

        // One line a chain and a probe, then the verdict
        failed = 0;
        flops = 0;
        for (point = 0; point < POINTS; point = point + 1) begin
            chain = point < CHAINS ? point : point - CHAINS;
            verdict = "pass";
            if (length[point] == 0 || compared[point] != COMPARE_BITS || mismatches[point] != 0 || unknown[point] != 0
                    || (point >= CHAINS && length[point] >= length[chain])) begin
                failed = failed + 1;
                verdict = "FAIL";
            end
            if (point < CHAINS) begin
                flops = flops + length[point];
                $display("chain %0d length %0d inverting %b compared %0d mismatches %0d unknown %0d %0s",
                         chain, length[point], reference[point], compared[point], mismatches[point], unknown[point],
                         verdict);
            end else begin
                $display("probe %0s chain %0d edges %0d compared %0d mismatches %0d unknown %0d %0s",
                         probe_name[point - CHAINS], chain, length[point], compared[point], mismatches[point],
                         unknown[point], verdict);
            end
            if (length[point] == 0 && unknown[point] == 0)
                $display("scan_shift: no marker reached point %0d within %0d edges, so its chain is broken or longer",
                         point, MAX_LENGTH);
        end
        if (failed == 0)
            $display("scan_shift: PASS %0d chains, %0d flops", CHAINS, flops);
        else
            $display("scan_shift: FAIL %0d of %0d chains and probes", failed, POINTS);
        $finish;
    end

endmodule
