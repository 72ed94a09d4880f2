// ==========================================================================
// scan_check_pkg.sv : shared counters of the scan capture check
// ==========================================================================

package scan_check_pkg;

    // Capture window, raised by the testbench around the at-speed pulses
    bit   capturing;
    event capture_done;

    // Serial mode, which a harness with a TAP sets on request and reads back
    event serial_request;
    bit   serial_answered;
    logic serial_readback;

    // Census of the scan flops, by partition, and the spare flops apart
    int engine_flops;
    int top_flops;
    int spare_flops;

    // Capture results
    int    engine_captures;
    int    top_captures;
    int    faults;
    string first_fault;
    int    spare_faults;
    string first_spare_fault;

    function automatic bit contains(string path, string part);
        for (int start = 0; start + part.len() <= path.len(); start++) begin
            if (path.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit in_engine(string path);
        return contains(path, "u_engine_");
    endfunction

    function automatic bit is_spare(string path);
        return contains(path, ".spare_");
    endfunction

    function automatic void fault(string path, string text);
        if (faults == 0) begin
            first_fault = {path, ": ", text};
        end
        faults++;
    endfunction

    function automatic void spare_fault(string path, string text);
        if (spare_faults == 0) begin
            first_spare_fault = {path, ": ", text};
        end
        spare_faults++;
    endfunction

endpackage
