// ==========================================================================
// fifo_capture_tb.sv : one scan load, capture and unload
// ==========================================================================

`timescale 1ns/1ps

module fifo_capture_tb #(
    parameter int CHAINS = 3
);

    localparam int MAX_CYCLES = 4096;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------
    logic              clk       = 1'b0;
    logic              ring_clk  = 1'b0;
    logic              rst_n     = 1'b1;
    logic              test_mode = 1'b1;
    logic              scan_en   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    scan_dut #(.CHAINS(CHAINS)) u_dut (
        .clk       (clk),
        .ring_clk  (ring_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------
    // Shift at 100 MHz, inputs changed and outputs read with clk low
    task automatic shift_cycle();
        #5.0;
        clk = 1'b1;
        #5.0;
        clk = 1'b0;
    endtask

    // Capture pulses 909 ps apart
    task automatic capture_pulses(int pulses);
        repeat (pulses) begin
            clk = 1'b1;
            #0.454;
            clk = 1'b0;
            #0.455;
        end
    endtask

    // ----------------------------------------------------------------------
    // Test
    // ----------------------------------------------------------------------
    logic [CHAINS-1:0] load [MAX_CYCLES];
    string             load_file;
    string             image_file;
    int                cycles;
    int                pulses;
    int                image;
    int                unknown;

    initial begin
        if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("image=%s", image_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "fifo_capture_tb: +load=FILE, +image=FILE and +cycles=N are required");
        end
        if (!$value$plusargs("pulses=%d", pulses)) begin
            pulses = 2;
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "fifo_capture_tb: %0d cycles out of range", cycles);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            load[cycle] = 'x;
        end
        $readmemb(load_file, load, 0, cycles - 1);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if ($isunknown(load[cycle])) begin
                $fatal(1, "fifo_capture_tb: %s has no known row %0d", load_file, cycle);
            end
        end

        // Load
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = load[cycle];
            shift_cycle();
        end

        // Capture
        #5.0;
        scan_en = 1'b0;
        #5.0;
        capture_pulses(pulses);
        #1.0;
        scan_en = 1'b1;
        #4.0;

        // Unload, one row of scan_out before each shift
        image = $fopen(image_file, "w");
        if (image == 0) begin
            $fatal(1, "fifo_capture_tb: cannot write %s", image_file);
        end
        $fwrite(image, "// scan_out of chains 0 to %0d before each unload shift\n", CHAINS - 1);
        unknown = 0;
        scan_in = '0;
        for (int step = 0; step < cycles; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                $fwrite(image, "%b", scan_out[chain]);
                if ($isunknown(scan_out[chain])) begin
                    unknown++;
                end
            end
            $fwrite(image, "\n");
            shift_cycle();
        end
        $fclose(image);

        $display("fifo_capture_tb: %0d load shifts, %0d capture pulses, %0d unload rows, %0d unknown bits",
                 cycles, pulses, cycles, unknown);
        $finish;
    end

endmodule
