// ==========================================================================
// scan_engine_harness.sv : engine partition under the scan testbench
// ==========================================================================

`timescale 1ns/1ps

module scan_dut #(
    parameter int CHAINS = 3
) (
    input  logic              clk,
    input  logic              ring_clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [CHAINS-1:0] scan_in,
    output logic [CHAINS-1:0] scan_out
);

    // Functional inputs rest at zero; only the scan ports move.
    rimu_engine u_engine_0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot_start (1'b0),
        .rep_valid  (1'b0),
        .rep_index  (5'd0),
        .rep_data   (32'd0),
        .cfg_sel    (1'b0),
        .cfg_we     (1'b0),
        .cfg_re     (1'b0),
        .cfg_addr   (9'd0),
        .cfg_wdata  (32'd0),
        .bist_mode  (1'b0),
        .bist_we    (1'b0),
        .bist_re    (1'b0),
        .bist_waddr (8'd0),
        .bist_raddr (8'd0),
        .bist_wdata (1'b0),
        .bist_rexp  (1'b0),
        .bist_clear (1'b0),
        .stream_go  (1'b0),
        .res_valid  (),
        .res_ok     (),
        .res_weight (),
        .res_unsat  (),
        .cand_valid (),
        .cand_last  (),
        .cand_data  (),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
