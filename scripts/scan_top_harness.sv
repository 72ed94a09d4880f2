// ==========================================================================
// scan_top_harness.sv : Rimu-BPD top under the scan testbench
// ==========================================================================

`timescale 1ns/1ps

module scan_dut #(
    parameter int CHAINS = 24
) (
    input  logic              clk,
    input  logic              ring_clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [CHAINS-1:0] scan_in,
    output logic [CHAINS-1:0] scan_out
);

    // tck stays low and trst_n holds the TAP in reset, so SCAN_SETUP.SERIAL
    // is clear and every chain runs from its own scan_in.
    rimu_bpd u_rimu_bpd (
        .clk            (clk),
        .rst_n          (rst_n),
        .syn_valid      (1'b0),
        .syn_ready      (),
        .syn_data       (64'd0),
        .syn_last       (1'b0),
        .corr_valid     (),
        .corr_data      (),
        .corr_last      (),
        .corr_ok        (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .tck            (1'b0),
        .tms            (1'b0),
        .tdi            (1'b0),
        .tdo            (),
        .trst_n         (1'b0),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
