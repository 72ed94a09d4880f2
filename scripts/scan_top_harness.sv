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
    // is clear and every chain runs from its own scan_in, until the
    // testbench asks for serial mode.
    logic tck    = 1'b0;
    logic tms    = 1'b1;
    logic tdi    = 1'b0;
    logic trst_n = 1'b0;
    logic tdo;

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
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ----------------------------------------------------------------------
    // SCAN_SETUP through the TAP
    // ----------------------------------------------------------------------
    // One tck cycle of 40 ns with TMS and TDI set while tck is low
    task automatic tap_step(input logic mode_select, input logic data);
        tms = mode_select;
        tdi = data;
        #20.0;
        tck = 1'b1;
        #20.0;
        tck = 1'b0;
    endtask

    // The TAP leaves reset, IR takes SCAN_SETUP (0x5, LSB first), and a DR
    // scan writes SERIAL. A second DR scan captures SERIAL, which shows on
    // TDO after the first falling edge in Shift-DR, and writes it again.
    // TDO is read 5 ns after that edge, once the register's output delay in
    // the cell models has passed.
    always @(scan_check_pkg::serial_request) begin
        trst_n = 1'b1;
        repeat (5) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);

        // Instruction
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b1);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);

        // SERIAL set
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);

        // SERIAL read back
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        #5.0;
        scan_check_pkg::serial_readback = tdo;
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        scan_check_pkg::serial_answered = 1'b1;
    end

endmodule
