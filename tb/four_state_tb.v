// Four-state run after reset

`timescale 1ns/1ps

module four_state_tb;

    parameter CHAINS = 2;
    parameter CORE_RESET_CYCLES = 8;
    parameter APB_RESET_CYCLES = 4;
    parameter RUN_CYCLES = 400;
    parameter LOOKUP_BOUND = 40;
    parameter CLEAR_BOUND = 300;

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

    // Lookups on the cleared tables
    localparam LOOKUPS = 4;

    // Watch the results for twice the bound, so that a late or a repeated
    // result is seen too
    localparam WATCH_CYCLES = 2 * LOOKUP_BOUND;

    reg lookups_closed = 1'b0;
    integer lookup_lines = 0;
    integer lookup_failed = 0;
    integer lookup_start = -1;
    integer port;
    reg [8*6-1:0] lookup_name [0:LOOKUPS-1];
    reg [8*4-1:0] lookup_verdict;

    integer capture_edge [0:LOOKUPS-1];
    integer results [0:LOOKUPS-1];
    integer unknown_valid [0:LOOKUPS-1];
    integer latency [0:LOOKUPS-1];

    task report_line(input ok);
        begin
            lookup_lines = lookup_lines + 1;
            if (!ok)
                lookup_failed = lookup_failed + 1;
            lookup_verdict = ok ? "pass" : "FAIL";
        end
    endtask

    function known(input [127:0] bits);
        known = ^bits !== 1'bx;
    endfunction

    initial begin
        for (port = 0; port < LOOKUPS; port = port + 1) begin
            capture_edge[port] = -1;
            results[port] = 0;
            unknown_valid[port] = 0;
            latency[port] = -1;
        end
    end

`ifdef FOUR_STATE_TOP
    localparam LOOKUP_LINES = 3 * LOOKUPS;

    reg [LOOKUPS-1:0] request_valid = {LOOKUPS{1'b0}};
    wire [LOOKUPS-1:0] request_ready = {rx1_req_ready, rx0_req_ready, tx1_req_ready, tx0_req_ready};
    wire [LOOKUPS-1:0] response_valid = {rx1_rsp_valid, rx0_rsp_valid, tx1_rsp_valid, tx0_rsp_valid};
    wire [LOOKUPS-1:0] response_hit = {rx1_rsp_hit, rx0_rsp_hit, tx1_rsp_hit, tx0_rsp_hit};
    wire [LOOKUPS-1:0] response_error = {rx1_rsp_error, rx0_rsp_error, tx1_rsp_error, tx0_rsp_error};
    wire [LOOKUPS-1:0] response_drop = {rx1_rsp_drop, rx0_rsp_drop, 2'b00};

    // Data fields, {vni, header, udp_sport} on TX and {tenant, job} on RX
    wire [103:0] response_data [0:LOOKUPS-1];
    assign response_data[0] = {tx0_rsp_vni, tx0_rsp_header, tx0_rsp_udp_sport};
    assign response_data[1] = {tx1_rsp_vni, tx1_rsp_header, tx1_rsp_udp_sport};
    assign response_data[2] = {72'd0, rx0_rsp_tenant, rx0_rsp_job};
    assign response_data[3] = {72'd0, rx1_rsp_tenant, rx1_rsp_job};

    always @(request_valid)
        {rx1_req_valid, rx0_req_valid, tx1_req_valid, tx0_req_valid} = request_valid;

    reg [LOOKUPS-1:0] seen_hit;
    reg [LOOKUPS-1:0] seen_error;
    reg [LOOKUPS-1:0] seen_drop;
    reg [103:0] seen_data [0:LOOKUPS-1];
    reg [103:0] miss_data [0:LOOKUPS-1];
    reg data_known;
    reg data_miss;

    initial begin
        lookup_name[0] = "tx0";
        lookup_name[1] = "tx1";
        lookup_name[2] = "rx0";
        lookup_name[3] = "rx1";

        // Wait for the clear to end, shown by every req_ready at 1
        wait (rst_n === 1'b1);
        @(negedge clk);
        while (request_ready !== {LOOKUPS{1'b1}} && cycle < RUN_CYCLES)
            @(negedge clk);

        if (request_ready === {LOOKUPS{1'b1}}) begin
            // Present one lookup on every port with arbitrary keys
            tx0_req_tenant = 12'h3a5;
            tx0_req_job = 20'h4c1d2;
            tx0_req_flow_hash = 16'h9e37;
            tx1_req_tenant = 12'h0f1;
            tx1_req_job = 20'hb7720;
            tx1_req_flow_hash = 16'h51c8;
            rx0_req_vni = 24'h6d2e19;
            rx0_req_tenant = 12'h2c4;
            rx0_req_job = 20'h0913f;
            rx1_req_vni = 24'h13a7f0;
            rx1_req_tenant = 12'h7e8;
            rx1_req_job = 20'hd5a61;
            miss_data[0] = {88'd0, 2'b11, tx0_req_flow_hash[13:0]};
            miss_data[1] = {88'd0, 2'b11, tx1_req_flow_hash[13:0]};
            miss_data[2] = 104'd0;
            miss_data[3] = 104'd0;
            request_valid = {LOOKUPS{1'b1}};
            lookup_start = cycle;
            $display("four_state: req_ready high at cycle %0d, lookups presented on tx0, tx1, rx0 and rx1", cycle);

            // Hand each request over, then take each response with rsp_ready at 1
            while (cycle < lookup_start + WATCH_CYCLES) begin
                for (port = 0; port < LOOKUPS; port = port + 1)
                    if (request_valid[port] && request_ready[port] === 1'b1 && capture_edge[port] < 0)
                        capture_edge[port] = cycle + 1;
                @(negedge clk);
                for (port = 0; port < LOOKUPS; port = port + 1) begin
                    if (capture_edge[port] >= 0)
                        request_valid[port] = 1'b0;
                    if (response_valid[port] === 1'b1) begin
                        if (results[port] == 0) begin
                            latency[port] = cycle - capture_edge[port];
                            seen_hit[port] = response_hit[port];
                            seen_error[port] = response_error[port];
                            seen_drop[port] = response_drop[port];
                            seen_data[port] = response_data[port];
                        end
                        results[port] = results[port] + 1;
                    end else if (response_valid[port] !== 1'b0) begin
                        unknown_valid[port] = unknown_valid[port] + 1;
                    end
                end
            end
        end else begin
            $display("four_state: req_ready not high on every port by cycle %0d, no lookup presented", cycle);
        end

        // One line for each port and field group
        for (port = 0; port < LOOKUPS; port = port + 1) begin
            report_line(capture_edge[port] >= 0 && results[port] == 1 && unknown_valid[port] == 0
                        && latency[port] >= 0 && latency[port] <= LOOKUP_BOUND);
            $display("lookup %0s arrival accepted_edge %0d responses %0d unknown_valid %0d latency %0d bound %0d %0s",
                     lookup_name[port], capture_edge[port], results[port], unknown_valid[port], latency[port],
                     LOOKUP_BOUND, lookup_verdict);

            data_known = results[port] > 0 && known(seen_data[port]);
            data_miss = results[port] > 0 && seen_data[port] === miss_data[port];
            if (port < 2) begin
                report_line(results[port] > 0 && seen_hit[port] === 1'b0 && seen_error[port] === 1'b0);
                $display("lookup %0s flags hit %b error %b %0s",
                         lookup_name[port], seen_hit[port], seen_error[port], lookup_verdict);
                report_line(data_known && data_miss);
                $display("lookup %0s data vni %h header %h udp_sport %h known %b expected %b %0s", lookup_name[port],
                         seen_data[port][103:80], seen_data[port][79:16], seen_data[port][15:0], data_known,
                         data_miss, lookup_verdict);
            end else begin
                report_line(results[port] > 0 && seen_hit[port] === 1'b0 && seen_error[port] === 1'b0
                            && seen_drop[port] === 1'b1);
                $display("lookup %0s flags hit %b drop %b error %b %0s",
                         lookup_name[port], seen_hit[port], seen_drop[port], seen_error[port], lookup_verdict);
                report_line(data_known && data_miss);
                $display("lookup %0s data tenant %h job %h known %b expected %b %0s", lookup_name[port],
                         seen_data[port][31:20], seen_data[port][19:0], data_known, data_miss, lookup_verdict);
            end
        end
        lookups_closed = 1'b1;
    end
`else
    localparam LOOKUP_LINES = 3 * LOOKUPS + 2;

    reg [LOOKUPS-1:0] lookup_valid = {LOOKUPS{1'b0}};
    wire [LOOKUPS-1:0] credit = {rx_lk1_credit, rx_lk0_credit, tx_lk1_credit, tx_lk0_credit};

    always @(lookup_valid)
        {rx_lk1_valid, rx_lk0_valid, tx_lk1_valid, tx_lk0_valid} = lookup_valid;

    reg [LOOKUPS-1:0] seen_hit;
    reg [LOOKUPS-1:0] seen_error;
    reg [LOOKUPS-1:0] seen_corrected;
    reg [LOOKUPS-1:0] seen_port;
    reg [3:0] seen_tag [0:LOOKUPS-1];
    reg [7:0] seen_bucket [0:LOOKUPS-1];
    reg [31:0] seen_value [0:LOOKUPS-1];
    reg [1:0] seen_err_slot [0:LOOKUPS-1];
    reg [3:0] sent_tag [0:LOOKUPS-1];
    reg [7:0] sent_bucket [0:LOOKUPS-1];
    integer credits [0:LOOKUPS-1];
    reg data_known;
    reg data_match;

    // Take one result of a table and file it under its queue
    task take_result(input table_index, input valid, input result_port, input hit, input error,
                     input corrected, input [3:0] tag, input [7:0] bucket, input [31:0] value,
                     input [1:0] err_slot);
        integer queue;
        begin
            if (valid === 1'b1) begin
                queue = 2 * table_index + (result_port === 1'b1);
                if (results[queue] == 0) begin
                    latency[queue] = cycle - capture_edge[queue];
                    seen_port[queue] = result_port;
                    seen_hit[queue] = hit;
                    seen_error[queue] = error;
                    seen_corrected[queue] = corrected;
                    seen_tag[queue] = tag;
                    seen_bucket[queue] = bucket;
                    seen_value[queue] = value;
                    seen_err_slot[queue] = err_slot;
                end
                results[queue] = results[queue] + 1;
            end else if (valid !== 1'b0) begin
                unknown_valid[2 * table_index] = unknown_valid[2 * table_index] + 1;
                unknown_valid[2 * table_index + 1] = unknown_valid[2 * table_index + 1] + 1;
            end
        end
    endtask

    // Clear answers of both tables
    integer clear_capture = -1;
    integer answers [0:1];
    integer answer_latency [0:1];
    reg [1:0] answer_done;
    reg [1:0] answer_data_error;
    reg [1:0] answer_corrected;
    wire [1:0] answer_valid = {rx_upd_rsp_valid, tx_upd_rsp_valid};
    integer table_index;

    initial begin
        lookup_name[0] = "tx_lk0";
        lookup_name[1] = "tx_lk1";
        lookup_name[2] = "rx_lk0";
        lookup_name[3] = "rx_lk1";
        for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
            answers[table_index] = 0;
            answer_latency[table_index] = -1;
        end
        for (port = 0; port < LOOKUPS; port = port + 1)
            credits[port] = 0;

        // Clear both tables, since the partition clears nothing by itself.
        // The request is captured at the third edge that samples rst_n high.
        wait (rst_n === 1'b1);
        @(negedge clk);
        while (cycle < 2)
            @(negedge clk);
        tx_upd_req_op = 2'd3;
        rx_upd_req_op = 2'd3;
        {rx_upd_req_valid, tx_upd_req_valid} = 2'b11;
        clear_capture = cycle + 1;
        $display("four_state: clear of both tables presented at cycle %0d", cycle);
        @(negedge clk);
        {rx_upd_req_valid, tx_upd_req_valid} = 2'b00;

        // Wait for both answers
        while ((answers[0] == 0 || answers[1] == 0) && cycle <= clear_capture + CLEAR_BOUND) begin
            if (tx_upd_rsp_valid === 1'b1 && answers[0] == 0) begin
                answer_latency[0] = cycle - clear_capture;
                answer_done[0] = tx_upd_rsp_done;
                answer_data_error[0] = tx_upd_rsp_data_error;
                answer_corrected[0] = tx_upd_rsp_corrected;
            end
            if (rx_upd_rsp_valid === 1'b1 && answers[1] == 0) begin
                answer_latency[1] = cycle - clear_capture;
                answer_done[1] = rx_upd_rsp_done;
                answer_data_error[1] = rx_upd_rsp_data_error;
                answer_corrected[1] = rx_upd_rsp_corrected;
            end
            for (table_index = 0; table_index < 2; table_index = table_index + 1)
                if (answer_valid[table_index] === 1'b1)
                    answers[table_index] = answers[table_index] + 1;
            @(negedge clk);
        end
        for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
            report_line(answers[table_index] == 1 && answer_done[table_index] === 1'b1
                        && answer_data_error[table_index] === 1'b0 && answer_corrected[table_index] === 1'b0);
            $display("clear %0s answers %0d latency %0d bound %0d done %b data_error %b corrected %b %0s",
                     table_index ? "rx" : "tx", answers[table_index], answer_latency[table_index], CLEAR_BOUND,
                     answer_done[table_index], answer_data_error[table_index], answer_corrected[table_index],
                     lookup_verdict);
        end

        // Present one lookup on every queue, both TX queues on one bucket
        tx_lk0_bucket = 8'h2a;
        tx_lk0_key = 32'h3a54c1d2;
        tx_lk1_bucket = 8'h2a;
        tx_lk1_key = 32'h0f1b7720;
        rx_lk0_bucket = 8'hd1;
        rx_lk0_key = 24'h6d2e19;
        rx_lk1_bucket = 8'h17;
        rx_lk1_key = 24'h13a7f0;
        sent_tag[0] = 4'h3;
        sent_tag[1] = 4'hc;
        sent_tag[2] = 4'h6;
        sent_tag[3] = 4'h9;
        tx_lk0_tag = sent_tag[0];
        tx_lk1_tag = sent_tag[1];
        rx_lk0_tag = sent_tag[2];
        rx_lk1_tag = sent_tag[3];
        sent_bucket[0] = tx_lk0_bucket;
        sent_bucket[1] = tx_lk1_bucket;
        sent_bucket[2] = rx_lk0_bucket;
        sent_bucket[3] = rx_lk1_bucket;
        lookup_valid = {LOOKUPS{1'b1}};
        lookup_start = cycle;
        for (port = 0; port < LOOKUPS; port = port + 1)
            capture_edge[port] = cycle + 1;
        $display("four_state: lookups presented on tx_lk0, tx_lk1, rx_lk0 and rx_lk1 at cycle %0d", cycle);
        @(negedge clk);
        lookup_valid = {LOOKUPS{1'b0}};

        // Count credit pulses and results
        while (cycle < lookup_start + WATCH_CYCLES) begin
            for (port = 0; port < LOOKUPS; port = port + 1)
                if (credit[port] === 1'b1)
                    credits[port] = credits[port] + 1;
            take_result(0, tx_rsp_valid, tx_rsp_port, tx_rsp_hit, tx_rsp_error, tx_rsp_corrected, tx_rsp_tag,
                        tx_rsp_bucket, {8'd0, tx_rsp_value}, tx_rsp_err_slot);
            take_result(1, rx_rsp_valid, rx_rsp_port, rx_rsp_hit, rx_rsp_error, rx_rsp_corrected, rx_rsp_tag,
                        rx_rsp_bucket, rx_rsp_value, rx_rsp_err_slot);
            @(negedge clk);
        end

        // One line for each queue and field group
        for (port = 0; port < LOOKUPS; port = port + 1) begin
            report_line(results[port] == 1 && unknown_valid[port] == 0 && credits[port] == 1
                        && latency[port] >= 0 && latency[port] <= LOOKUP_BOUND);
            $display("lookup %0s arrival results %0d unknown_valid %0d latency %0d bound %0d credits %0d %0s",
                     lookup_name[port], results[port], unknown_valid[port], latency[port], LOOKUP_BOUND,
                     credits[port], lookup_verdict);
            report_line(results[port] > 0 && seen_hit[port] === 1'b0 && seen_error[port] === 1'b0
                        && seen_corrected[port] === 1'b0);
            $display("lookup %0s flags hit %b error %b corrected %b %0s",
                     lookup_name[port], seen_hit[port], seen_error[port], seen_corrected[port], lookup_verdict);
            data_known = results[port] > 0 && known({seen_port[port], seen_tag[port], seen_bucket[port],
                                                     seen_value[port], seen_err_slot[port]});
            data_match = results[port] > 0 && seen_port[port] === port[0] && seen_tag[port] === sent_tag[port]
                         && seen_bucket[port] === sent_bucket[port] && seen_value[port] === 32'd0;
            report_line(data_known && data_match);
            $display("lookup %0s data port %b tag %h bucket %h value %h err_slot %b known %b expected %b %0s",
                     lookup_name[port], seen_port[port], seen_tag[port], seen_bucket[port], seen_value[port],
                     seen_err_slot[port], data_known, data_match, lookup_verdict);
        end
        lookups_closed = 1'b1;
    end
`endif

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
        // the reset of its own domain has ended, until the lookups are done
        wait (rst_n === 1'b1);
        @(negedge clk);
        $display("four_state: checking %0d outputs up to cycle %0d or the end of the lookups", CONTROLS, RUN_CYCLES);
        while (cycle < RUN_CYCLES || !lookups_closed) begin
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
        else if (lookup_lines != LOOKUP_LINES)
            $display("four_state: FAIL %0d lookup lines for %0d", lookup_lines, LOOKUP_LINES);
        else if (failed == 0 && lookup_failed == 0)
            $display("four_state: PASS %0d outputs, %0d lookup checks", CONTROLS, LOOKUP_LINES);
        else
            $display("four_state: FAIL %0d of %0d outputs, %0d of %0d lookup checks", failed, CONTROLS,
                     lookup_failed, LOOKUP_LINES);
        $finish;
    end

endmodule
