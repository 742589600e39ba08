// Four-state run after reset

`timescale 1ns/1ps

module four_state_tb;

    parameter CHAINS = 2;
    parameter CORE_RESET_CYCLES = 8;
    parameter APB_RESET_CYCLES = 4;
    parameter RUN_CYCLES = 400;

    reg clk = 1'b0;
    reg apb_pclk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_presetn = 1'b0;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

`include "hookup.vh"

    // Core clock of 910 ps and the APB clock of 10 ns, with no common edge
    always #0.455 clk = ~clk;
    initial begin
        #0.2;
        forever #5 apb_pclk = ~apb_pclk;
    end

    // Hold each reset for its minimum number of rising edges
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        $display("four_state: rst_n released at %0.2f ns", $realtime);
    end

    initial begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk) apb_presetn = 1'b1;
        $display("four_state: apb_presetn released at %0.2f ns", $realtime);
    end

    // Count the rising clk edges since rst_n rose
    integer cycle = 0;
    always @(posedge clk) begin
        if (rst_n === 1'b1)
            cycle <= cycle + 1;
    end

    // Note which outputs start unknown, to show that the run is four-state
    reg [CONTROLS-1:0] unknown_at_start;
    integer started_unknown;
    integer start_index;
    initial begin
        @(negedge clk);
        for (start_index = 0; start_index < CONTROLS; start_index = start_index + 1)
            unknown_at_start[start_index] = controls[start_index] !== 1'b0 && controls[start_index] !== 1'b1;
    end

    integer unknown [0:CONTROLS-1];
    integer first_unknown [0:CONTROLS-1];
    integer first_rise [0:CONTROLS-1];
    integer index;
    integer checked [0:CONTROLS-1];
    integer failed;
    reg value;
    reg [8*4-1:0] verdict;

    initial begin
        for (index = 0; index < CONTROLS; index = index + 1) begin
            unknown[index] = 0;
            first_unknown[index] = -1;
            first_rise[index] = -1;
            checked[index] = 0;
        end

        // Check every control output in the middle of each clk cycle, once
        // the reset of its own domain has ended
        wait (rst_n === 1'b1);
        @(negedge clk);
        $display("four_state: checking %0d outputs up to cycle %0d", CONTROLS, RUN_CYCLES);
        while (cycle < RUN_CYCLES) begin
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (!APB_DOMAIN[index] || apb_presetn === 1'b1) begin
                    checked[index] = checked[index] + 1;
                    value = controls[index];
                    if (value !== 1'b0 && value !== 1'b1) begin
                        if (unknown[index] == 0)
                            first_unknown[index] = cycle;
                        unknown[index] = unknown[index] + 1;
                    end else if (value === 1'b1 && first_rise[index] < 0) begin
                        first_rise[index] = cycle;
                    end
                end
            end
            if (cycle % 100 == 99) begin
                $display("four_state: cycle %0d at %0.1f ns", cycle + 1, $realtime);
                $fflush;
            end
            @(negedge clk);
        end

        // One line an output, then the verdict
        failed = 0;
        started_unknown = 0;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            started_unknown = started_unknown + unknown_at_start[index];
            verdict = "pass";
            if (unknown[index] != 0 || checked[index] == 0 || (MUST_RISE[index] && first_rise[index] < 0)) begin
                failed = failed + 1;
                verdict = "FAIL";
            end
            $display("output %0s start %0s unknown %0d of %0d first_unknown %0d must_rise %0d first_rise %0d %0s",
                     control_name[index], unknown_at_start[index] ? "x" : "known", unknown[index], checked[index],
                     first_unknown[index], MUST_RISE[index], first_rise[index], verdict);
        end
        if (started_unknown == 0)
            $display("four_state: FAIL no checked output was unknown before reset, so the run was not four-state");
        else if (failed == 0)
            $display("four_state: PASS %0d outputs", CONTROLS);
        else
            $display("four_state: FAIL %0d of %0d outputs", failed, CONTROLS);
        $finish;
    end

endmodule
