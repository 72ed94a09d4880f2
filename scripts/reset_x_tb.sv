// ==========================================================================
// reset_x_tb.sv : control outputs known after every reset
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ----------------------------------------------------------------------
    // Clocks, asynchronous to each other
    // ----------------------------------------------------------------------
    logic clk      = 1'b0;
    logic ring_clk = 1'b0;
    logic tck      = 1'b0;

    always #0.4545 clk = ~clk;

    initial begin
        #1.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    initial begin
        #3.7;
        forever #20.0 tck = ~tck;
    end

    // ----------------------------------------------------------------------
    // Design under test, RTL, every input known from the start
    // ----------------------------------------------------------------------
    logic        rst_n         = 1'b0;
    logic        ring_rst_n    = 1'b0;
    logic        trst_n        = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data  = 8'd0;
    logic        tms           = 1'b1;
    logic        tdi           = 1'b0;

    logic        syn_ready;
    logic        corr_valid;
    logic [31:0] corr_data;
    logic        corr_last;
    logic        corr_ok;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        tdo;
    logic [23:0] scan_out;

    rimu_bpd dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .syn_valid      (1'b0),
        .syn_ready      (syn_ready),
        .syn_data       (64'd0),
        .syn_last       (1'b0),
        .corr_valid     (corr_valid),
        .corr_data      (corr_data),
        .corr_last      (corr_last),
        .corr_ok        (corr_ok),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    // ----------------------------------------------------------------------
    // Judge
    // ----------------------------------------------------------------------
    // Once every reset has been held for its minimum length, each control
    // output must be 0 or 1 at every moment.
    bit    judging;
    int    unknowns;
    int    samples;
    string first_unknown;

    wire [5:0] controls = {syn_ready, corr_valid, corr_last, corr_ok, ring_out_valid, tdo};

    always @(controls or judging) begin
        if (judging && $isunknown(controls)) begin
            if (unknowns == 0) begin
                first_unknown = $sformatf("at %0.3f ns: syn_ready %b corr_valid %b corr_last %b corr_ok %b ring_out_valid %b tdo %b",
                                          $realtime, syn_ready, corr_valid, corr_last, corr_ok, ring_out_valid, tdo);
            end
            unknowns++;
        end
    end

    always @(negedge clk) begin
        if (judging) begin
            samples++;
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------
    // Minimum lengths of the interface specification: rst_n 64 clk and
    // 4 ring_clk cycles, ring_rst_n 4 ring_clk and 8 clk cycles, trst_n 2
    // tck cycles. Each is held a little longer than its longest clock needs.
    task automatic ring_nop_frame();
        @(negedge ring_clk);
        for (int index = 0; index < 8; index++) begin
            ring_in_valid = 1'b1;
            ring_in_data  = 8'(index == 0 ? 0 : 8'h5A + index);
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        repeat (4) @(negedge ring_clk);
    endtask

    // IDCODE is selected after reset: Run-Test/Idle, Select-DR, Capture-DR,
    // Shift-DR for 32 bits, Exit1-DR, Update-DR, Run-Test/Idle.
    task automatic tap_idcode_scan();
        logic [3:0] path = 4'b0010;

        @(negedge tck);
        for (int step = 0; step < 4; step++) begin
            tms = path[step];
            @(negedge tck);
        end
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            tms = (bit_index == 31);
            tdi = bit_index[0];
            @(negedge tck);
        end
        tms = 1'b1;
        @(negedge tck);
        tms = 1'b0;
        repeat (2) @(negedge tck);
    endtask

    // The run starts from unknown, as the first sample shows.
    logic [5:0] start_sample;

    initial begin
        // Power-on: all three resets together
        #0.1;
        start_sample = controls;
        #109.9;
        judging = 1'b1;
        #10.0;
        trst_n     = 1'b1;
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;

        // Idle past the release delays, then traffic on the ring and TAP
        repeat (200) @(negedge clk);
        fork
            ring_nop_frame();
            tap_idcode_scan();
        join

        // Each reset alone, at its minimum length plus one cycle
        @(negedge clk);
        rst_n = 1'b0;
        #60.0;
        rst_n = 1'b1;
        repeat (100) @(negedge clk);

        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #50.0;
        ring_rst_n = 1'b1;
        ring_nop_frame();

        @(negedge tck);
        trst_n = 1'b0;
        #120.0;
        trst_n = 1'b1;
        tap_idcode_scan();

        repeat (2000) @(negedge clk);
        judging = 1'b0;

        if (unknowns == 0 && samples > 0) begin
            $display("PASS  checks.reset_x  no unknown on 6 control outputs over %0d clk cycles after the resets (at 0.1 ns: %b)",
                     samples, start_sample);
        end else begin
            $display("FAIL  checks.reset_x  %0d unknown changes over %0d clk cycles, first %s", unknowns, samples, first_unknown);
            $error("reset_x_tb: a control output was unknown after reset");
        end
        $finish;
    end

endmodule
