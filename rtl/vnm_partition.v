// Bank partition holding bank n of the TX and RX tables

module vnm_partition #(
    parameter BANK_QUEUE_DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         tx_lk0_valid,
    input  wire [7:0]   tx_lk0_bucket,
    input  wire [31:0]  tx_lk0_key,
    input  wire [3:0]   tx_lk0_tag,
    output wire         tx_lk0_credit,

    input  wire         tx_lk1_valid,
    input  wire [7:0]   tx_lk1_bucket,
    input  wire [31:0]  tx_lk1_key,
    input  wire [3:0]   tx_lk1_tag,
    output wire         tx_lk1_credit,

    output wire         tx_rsp_valid,
    output wire         tx_rsp_port,
    output wire [3:0]   tx_rsp_tag,
    output wire         tx_rsp_hit,
    output wire [23:0]  tx_rsp_value,
    output wire         tx_rsp_corrected,
    output wire         tx_rsp_error,
    output wire [1:0]   tx_rsp_err_slot,
    output wire [7:0]   tx_rsp_bucket,

    input  wire         tx_upd_req_valid,
    input  wire [1:0]   tx_upd_req_op,
    input  wire [7:0]   tx_upd_req_bucket,
    input  wire [1:0]   tx_upd_req_slot,
    input  wire [31:0]  tx_upd_req_key,
    input  wire [56:0]  tx_upd_req_data,
    input  wire [13:0]  tx_upd_req_inject,

    output wire         tx_upd_rsp_valid,
    output wire         tx_upd_rsp_found,
    output wire [1:0]   tx_upd_rsp_found_slot,
    output wire         tx_upd_rsp_free,
    output wire [1:0]   tx_upd_rsp_free_slot,
    output wire         tx_upd_rsp_done,
    output wire [56:0]  tx_upd_rsp_data,
    output wire         tx_upd_rsp_data_error,
    output wire         tx_upd_rsp_corrected,

    input  wire         rx_lk0_valid,
    input  wire [7:0]   rx_lk0_bucket,
    input  wire [23:0]  rx_lk0_key,
    input  wire [3:0]   rx_lk0_tag,
    output wire         rx_lk0_credit,

    input  wire         rx_lk1_valid,
    input  wire [7:0]   rx_lk1_bucket,
    input  wire [23:0]  rx_lk1_key,
    input  wire [3:0]   rx_lk1_tag,
    output wire         rx_lk1_credit,

    output wire         rx_rsp_valid,
    output wire         rx_rsp_port,
    output wire [3:0]   rx_rsp_tag,
    output wire         rx_rsp_hit,
    output wire [31:0]  rx_rsp_value,
    output wire         rx_rsp_corrected,
    output wire         rx_rsp_error,
    output wire [1:0]   rx_rsp_err_slot,
    output wire [7:0]   rx_rsp_bucket,

    input  wire         rx_upd_req_valid,
    input  wire [1:0]   rx_upd_req_op,
    input  wire [7:0]   rx_upd_req_bucket,
    input  wire [1:0]   rx_upd_req_slot,
    input  wire [23:0]  rx_upd_req_key,
    input  wire [56:0]  rx_upd_req_data,
    input  wire [13:0]  rx_upd_req_inject,

    output wire         rx_upd_rsp_valid,
    output wire         rx_upd_rsp_found,
    output wire [1:0]   rx_upd_rsp_found_slot,
    output wire         rx_upd_rsp_free,
    output wire [1:0]   rx_upd_rsp_free_slot,
    output wire         rx_upd_rsp_done,
    output wire [56:0]  rx_upd_rsp_data,
    output wire         rx_upd_rsp_data_error,
    output wire         rx_upd_rsp_corrected
);

    reg rst_n_q;

    // Register the core reset once more before use
    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Leave the chains to scan insertion
    assign scan_out = 2'b00;

    // TX bank
    vnm_bank #(
        .KEY_WIDTH   (32),
        .VALUE_WIDTH (24),
        .QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_tx_bank (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .lk0_valid          (tx_lk0_valid),
        .lk0_bucket         (tx_lk0_bucket),
        .lk0_key            (tx_lk0_key),
        .lk0_tag            (tx_lk0_tag),
        .lk0_credit         (tx_lk0_credit),
        .lk1_valid          (tx_lk1_valid),
        .lk1_bucket         (tx_lk1_bucket),
        .lk1_key            (tx_lk1_key),
        .lk1_tag            (tx_lk1_tag),
        .lk1_credit         (tx_lk1_credit),
        .rsp_valid          (tx_rsp_valid),
        .rsp_port           (tx_rsp_port),
        .rsp_tag            (tx_rsp_tag),
        .rsp_hit            (tx_rsp_hit),
        .rsp_value          (tx_rsp_value),
        .rsp_corrected      (tx_rsp_corrected),
        .rsp_error          (tx_rsp_error),
        .rsp_err_slot       (tx_rsp_err_slot),
        .rsp_bucket         (tx_rsp_bucket),
        .upd_req_valid      (tx_upd_req_valid),
        .upd_req_op         (tx_upd_req_op),
        .upd_req_bucket     (tx_upd_req_bucket),
        .upd_req_slot       (tx_upd_req_slot),
        .upd_req_key        (tx_upd_req_key),
        .upd_req_data       (tx_upd_req_data),
        .upd_req_inject     (tx_upd_req_inject),
        .upd_rsp_valid      (tx_upd_rsp_valid),
        .upd_rsp_found      (tx_upd_rsp_found),
        .upd_rsp_found_slot (tx_upd_rsp_found_slot),
        .upd_rsp_free       (tx_upd_rsp_free),
        .upd_rsp_free_slot  (tx_upd_rsp_free_slot),
        .upd_rsp_done       (tx_upd_rsp_done),
        .upd_rsp_data       (tx_upd_rsp_data),
        .upd_rsp_data_error (tx_upd_rsp_data_error),
        .upd_rsp_corrected  (tx_upd_rsp_corrected)
    );

    // RX bank
    vnm_bank #(
        .KEY_WIDTH   (24),
        .VALUE_WIDTH (32),
        .QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_rx_bank (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .lk0_valid          (rx_lk0_valid),
        .lk0_bucket         (rx_lk0_bucket),
        .lk0_key            (rx_lk0_key),
        .lk0_tag            (rx_lk0_tag),
        .lk0_credit         (rx_lk0_credit),
        .lk1_valid          (rx_lk1_valid),
        .lk1_bucket         (rx_lk1_bucket),
        .lk1_key            (rx_lk1_key),
        .lk1_tag            (rx_lk1_tag),
        .lk1_credit         (rx_lk1_credit),
        .rsp_valid          (rx_rsp_valid),
        .rsp_port           (rx_rsp_port),
        .rsp_tag            (rx_rsp_tag),
        .rsp_hit            (rx_rsp_hit),
        .rsp_value          (rx_rsp_value),
        .rsp_corrected      (rx_rsp_corrected),
        .rsp_error          (rx_rsp_error),
        .rsp_err_slot       (rx_rsp_err_slot),
        .rsp_bucket         (rx_rsp_bucket),
        .upd_req_valid      (rx_upd_req_valid),
        .upd_req_op         (rx_upd_req_op),
        .upd_req_bucket     (rx_upd_req_bucket),
        .upd_req_slot       (rx_upd_req_slot),
        .upd_req_key        (rx_upd_req_key),
        .upd_req_data       (rx_upd_req_data),
        .upd_req_inject     (rx_upd_req_inject),
        .upd_rsp_valid      (rx_upd_rsp_valid),
        .upd_rsp_found      (rx_upd_rsp_found),
        .upd_rsp_found_slot (rx_upd_rsp_found_slot),
        .upd_rsp_free       (rx_upd_rsp_free),
        .upd_rsp_free_slot  (rx_upd_rsp_free_slot),
        .upd_rsp_done       (rx_upd_rsp_done),
        .upd_rsp_data       (rx_upd_rsp_data),
        .upd_rsp_data_error (rx_upd_rsp_data_error),
        .upd_rsp_corrected  (rx_upd_rsp_corrected)
    );

endmodule
