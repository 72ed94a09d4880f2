// ==========================================================================
// scan_shift_tb.sv : scan shift and capture through every chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
    parameter int CHAINS = 3
);

    import scan_check_pkg::*;

    localparam int PATTERN   = 256;
    localparam int MAX_CHAIN = 4096;
    localparam int MAX_CYCLE = 2 * MAX_CHAIN + PATTERN;

    // Least number of changes that each serial join must carry
    localparam int MIN_CHANGES = 8;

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

    // Capture monitor in every scan flop of the kit
    bind SDFHx1_ASAP7_75t_R  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx2_ASAP7_75t_R  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx3_ASAP7_75t_R  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx4_ASAP7_75t_R  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx1_ASAP7_75t_L  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx2_ASAP7_75t_L  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx3_ASAP7_75t_L  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx4_ASAP7_75t_L  scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx1_ASAP7_75t_SL scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx2_ASAP7_75t_SL scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx3_ASAP7_75t_SL scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
    bind SDFHx4_ASAP7_75t_SL scan_capture_probe u_capture_probe (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));

    // ----------------------------------------------------------------------
    // Chain table
    // ----------------------------------------------------------------------
    string level;
    int    length      [CHAINS];
    int    inversions  [CHAINS];
    int    block_flops [CHAINS];
    int    longest;
    int    shortest;
    int    expected_engine_flops;
    int    expected_top_flops;

    // One row a chain: chain, flops, latches, inversions, flops in blocks
    task automatic read_rows(input string file_name, input int most,
                             output int flop_count[CHAINS], output int inverted_count[CHAINS],
                             output int inner_count[CHAINS]);
        string line;
        int    file;
        int    chain;
        int    flops;
        int    latches;
        int    inverted;
        int    inner;
        int    rows;

        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift_tb: cannot read %s", file_name);
        end
        rows = 0;
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line.substr(0, 0) == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %d %d %d %d", chain, flops, latches, inverted, inner) != 5
                || chain < 0 || chain >= CHAINS || flops < 1 || flops > most) begin
                $fatal(1, "scan_shift_tb: unreadable row in %s: %s", file_name, line);
            end
            flop_count[chain]     = flops;
            inverted_count[chain] = inverted;
            inner_count[chain]    = inner;
            rows++;
        end
        $fclose(file);
        if (rows != CHAINS) begin
            $fatal(1, "scan_shift_tb: %s has %0d chains, %0d expected", file_name, rows, CHAINS);
        end
    endtask

    task automatic read_table();
        string file_name;

        if (!$value$plusargs("chains=%s", file_name) || !$value$plusargs("level=%s", level)) begin
            $fatal(1, "scan_shift_tb: +chains=FILE and +level=NAME are required");
        end
        read_rows(file_name, MAX_CHAIN, length, inversions, block_flops);

        longest  = 0;
        shortest = MAX_CHAIN;
        expected_engine_flops = 0;
        expected_top_flops    = 0;
        for (int k = 0; k < CHAINS; k++) begin
            longest  = (length[k] > longest) ? length[k] : longest;
            shortest = (length[k] < shortest) ? length[k] : shortest;
            if (level == "rimu_engine") begin
                expected_engine_flops += length[k];
            end else begin
                expected_engine_flops += block_flops[k];
                expected_top_flops    += length[k] - block_flops[k];
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------
    // Shift runs clk and ring_clk at 100 MHz in phase. Inputs change and
    // outputs are read while both clocks are low. With +ring_lag=NS each
    // ring_clk edge comes that much after its clk edge, as a skew that a
    // join from clk into ring_clk without a lockup latch would not survive.
    real ring_lag = 0.0;

    task automatic shift_cycle();
        #5.0;
        clk = 1'b1;
        if (ring_lag > 0.0) begin
            #(ring_lag);
        end
        ring_clk = 1'b1;
        #(5.0 - ring_lag);
        clk = 1'b0;
        if (ring_lag > 0.0) begin
            #(ring_lag);
        end
        ring_clk = 1'b0;
    endtask

    // Two clk pulses 909 ps apart, ring_clk still
    task automatic capture_pulses();
        repeat (2) begin
            clk = 1'b1;
            #0.454;
            clk = 1'b0;
            #0.455;
        end
    endtask

    // ----------------------------------------------------------------------
    // Shift check
    // ----------------------------------------------------------------------
    // Chain k of L flops gives the bit shifted in at cycle n - L + 1 on
    // scan_out after cycle n, inverted when the path inverts an odd number
    // of times. From an unknown start its output stays unknown until then.
    int seed;
    bit sent       [CHAINS][MAX_CYCLE + 1];
    int first_known[CHAINS];
    int matched    [CHAINS];
    int mismatched [CHAINS];
    int first_miss [CHAINS];

    task automatic observe(int chain, int cycle, logic value);
        logic expected;

        if (!$isunknown(value) && first_known[chain] == 0) begin
            first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
            expected = sent[chain][cycle - length[chain] + 1] ^ inversions[chain][0];
            if (value === expected) begin
                matched[chain]++;
            end else begin
                mismatched[chain]++;
                if (first_miss[chain] == 0) begin
                    first_miss[chain] = cycle;
                end
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Serial mode
    // ----------------------------------------------------------------------
    // With +serial_chains=FILE the chains are loaded in parallel, SERIAL is
    // set through the TAP with the clocks still, and the chains shift on as
    // one for their longest length and the pattern. Chain k > 0 must then
    // give out what chain k - 1 gave out its own length earlier, inverted
    // where the serial table's inversions up to the two chains differ in
    // parity. Each join is judged on the bits that crossed it, from the
    // outputs alone. The pattern changes its bit with a chance of one in
    // +toggle, which keeps the netlist's activity and run time low; the
    // scan_in of chains after the first carry such a pattern too, which
    // serial mode must ignore.
    int   serial_flops     [CHAINS];
    int   serial_inversions[CHAINS];
    int   serial_inner     [CHAINS];
    logic seen             [CHAINS][MAX_CYCLE + 1];
    int   crossed          [CHAINS];
    int   changes          [CHAINS];
    int   toggle;

    function automatic bit next_bit(bit previous);
        return previous ^ ($urandom_range(toggle - 1, 0) == 0);
    endfunction

    task automatic run_serial(input string file_name);
        int  load;
        int  total;
        int  failed;
        int  least;
        int  fewest;
        bit  link;
        bit  loaded;
        bit  good;
        string failures;
        logic expected;
        logic value;

        read_rows(file_name, CHAINS * MAX_CHAIN, serial_flops, serial_inversions, serial_inner);
        for (int k = 0; k < CHAINS; k++) begin
            if (serial_flops[k] - (k > 0 ? serial_flops[k - 1] : 0) != length[k]) begin
                $fatal(1, "scan_shift_tb: %s gives chain %0d %0d flops, the chain table %0d",
                       file_name, k, serial_flops[k] - (k > 0 ? serial_flops[k - 1] : 0), length[k]);
            end
        end
        if (!$value$plusargs("toggle=%d", toggle) || toggle < 2) begin
            toggle = 2;
        end

        // Parallel load
        load = longest;
        for (int cycle = 1; cycle <= load; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                sent[k][cycle] = next_bit(sent[k][cycle - 1]);
                scan_in[k]     = sent[k][cycle];
            end
            shift_cycle();
            for (int k = 0; k < CHAINS; k++) begin
                seen[k][cycle] = scan_out[k];
                observe(k, cycle, scan_out[k]);
            end
        end

        // SERIAL through the TAP
        #20.0;
        -> serial_request;
        #4000.0;
        if (!serial_answered || serial_readback !== 1'b1) begin
            $display("FAIL  checks.scan_serial.%s  SERIAL not set through the TAP (answered %0d, read back %b)",
                     level, serial_answered, serial_readback);
            $error("scan_shift_tb: serial mode not set");
            $finish;
        end

        // Serial shift
        total = load + longest + PATTERN;
        for (int cycle = load + 1; cycle <= total; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                sent[k][cycle] = next_bit(sent[k][cycle - 1]);
                scan_in[k]     = sent[k][cycle];
            end
            shift_cycle();
            for (int k = 0; k < CHAINS; k++) begin
                int entered;

                value          = scan_out[k];
                seen[k][cycle] = value;
                entered        = cycle - length[k] + 1;
                if (k == 0 || entered <= load) begin
                    expected = sent[k][entered] ^ inversions[k][0];
                end else begin
                    link     = serial_inversions[k][0] ^ serial_inversions[k - 1][0];
                    expected = seen[k - 1][entered - 1] ^ link;
                    crossed[k]++;
                    if (seen[k - 1][entered - 1] !== seen[k - 1][entered - 2]) begin
                        changes[k]++;
                    end
                end
                if (!$isunknown(expected) && value === expected) begin
                    matched[k]++;
                end else begin
                    mismatched[k]++;
                    if (first_miss[k] == 0) begin
                        first_miss[k] = cycle;
                    end
                end
            end
        end

        // Verdict: every chain loaded in parallel, then every output as
        // predicted, with at least the pattern's length across each join.
        // A join that races moves every change of the bits that cross it,
        // so each join must also have carried a few changes.
        failed   = 0;
        least    = MAX_CYCLE;
        fewest   = MAX_CYCLE;
        failures = "";
        for (int k = 0; k < CHAINS; k++) begin
            loaded = first_known[k] == length[k];
            good   = loaded && mismatched[k] == 0 && (k == 0 || (crossed[k] >= PATTERN && changes[k] >= MIN_CHANGES));
            if (k > 0) begin
                least  = (crossed[k] < least) ? crossed[k] : least;
                fewest = (changes[k] < fewest) ? changes[k] : fewest;
            end
            $display("chain %0d: %0d flops, %s, %0d of %0d outputs matched, %0d bits with %0d changes across the join%s",
                     k, length[k], loaded ? "loaded" : "not loaded", matched[k], total - length[k] + 1,
                     crossed[k], changes[k], mismatched[k] ? $sformatf(", first miss after cycle %0d", first_miss[k]) : "");
            if (!good) begin
                failed++;
                failures = {failures, $sformatf(" %0d", k)};
            end
        end
        $display("%s  checks.scan_serial.%s  %s, %0d flops from scan_in[0] to scan_out[%0d], SERIAL set through the TAP, ring_clk %.1f ns behind clk, at least %0d bits and %0d changes across each join, seed %0d",
                 failed ? "FAIL" : "PASS", level,
                 failed ? $sformatf("%0d of %0d chains failed (%s)", failed, CHAINS, failures.substr(1, failures.len() - 1))
                        : $sformatf("%0d joins held", CHAINS - 1),
                 serial_flops[CHAINS - 1], CHAINS - 1, ring_lag, least, fewest, seed);
        if (failed != 0) begin
            $error("scan_shift_tb: %0d chains failed in serial mode", failed);
        end
    endtask

    // ----------------------------------------------------------------------
    // Test
    // ----------------------------------------------------------------------
    int    cycles;
    int    failed_chains;
    int    capture_misses;
    string serial_table;

    initial begin
        read_table();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if ($value$plusargs("ring_lag=%f", ring_lag) && (ring_lag < 0.0 || ring_lag >= 5.0)) begin
            $fatal(1, "scan_shift_tb: +ring_lag=%.3f, from 0 to below half the 10 ns period", ring_lag);
        end

        if ($value$plusargs("serial_chains=%s", serial_table)) begin
            run_serial(serial_table);
            $finish;
        end

        // Load: every chain shifts a random pattern through its whole length
        cycles = longest + PATTERN;
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                sent[k][cycle] = 1'($urandom_range(1, 0));
                scan_in[k]     = sent[k][cycle];
            end
            shift_cycle();
            for (int k = 0; k < CHAINS; k++) begin
                observe(k, cycle, scan_out[k]);
            end
        end

        failed_chains = 0;
        for (int k = 0; k < CHAINS; k++) begin
            bit good;
            good = first_known[k] == length[k] && mismatched[k] == 0
                   && matched[k] == cycles - length[k] + 1;
            $display("chain %0d: %0d flops, %0d inversions, first known output after cycle %0d, %0d of %0d bits matched%s",
                     k, length[k], inversions[k], first_known[k], matched[k], cycles - length[k] + 1,
                     good ? "" : $sformatf(", first miss after cycle %0d", first_miss[k]));
            if (!good) begin
                failed_chains++;
            end
        end

        // Capture: scan_en falls, two at-speed clk pulses, scan_en rises
        #5.0;
        scan_en = 1'b0;
        #5.0;
        capturing = 1'b1;
        #1.0;
        capture_pulses();
        #1.0;
        capturing = 1'b0;
        -> capture_done;
        #1.0;
        scan_en = 1'b1;
        #5.0;

        capture_misses = faults + spare_faults;
        if (engine_flops != expected_engine_flops) begin
            capture_misses++;
            $display("capture: %0d engine scan flops in the netlist, %0d on the chains", engine_flops, expected_engine_flops);
        end
        if (top_flops != expected_top_flops) begin
            capture_misses++;
            $display("capture: %0d top scan flops in the netlist, %0d on the chains", top_flops, expected_top_flops);
        end
        if (engine_captures != 2 * engine_flops) begin
            capture_misses++;
        end
        if (faults != 0) begin
            $display("capture: %0d faults, the first %s", faults, first_fault);
        end
        if (spare_faults != 0) begin
            $display("capture: %0d spare flop faults, the first %s", spare_faults, first_spare_fault);
        end

        // Verdicts
        $display("%s  checks.scan_shift.%s  %0d chains of %0d to %0d flops, %0d out after exactly their length, pattern %0d bits, seed %0d",
                 failed_chains ? "FAIL" : "PASS", level, CHAINS, shortest, longest, CHAINS - failed_chains, PATTERN, seed);
        $display("%s  checks.scan_capture.%s  %0d of %0d engine flop captures with scan_en low (2 at-speed pulses), %0d top captures, %0d faults, %0d spare flops tied",
                 capture_misses ? "FAIL" : "PASS", level, engine_captures, 2 * expected_engine_flops, top_captures, faults, spare_flops);
        if (failed_chains != 0 || capture_misses != 0) begin
            $error("scan_shift_tb: %0d chains and %0d capture checks failed", failed_chains, capture_misses);
        end
        $finish;
    end

endmodule
