// ==========================================================================
// scan_capture_probe.sv : capture monitor bound into every scan flop
// ==========================================================================

`timescale 1ns/1ps

module scan_capture_probe (
    input logic CLK,
    input logic D,
    input logic SE,
    input logic SI,
    input logic QN
);

    import scan_check_pkg::*;

    string path;
    bit    engine;
    bit    spare;
    int    edges;
    logic  expected;

    initial begin
        path   = $sformatf("%m");
        engine = in_engine(path);
        spare  = is_spare(path);
        if (spare) begin
            spare_flops++;
        end else if (engine) begin
            engine_flops++;
        end else begin
            top_flops++;
        end
    end

    // A spare flop stays out of the chains with D, SI and SE tied low, so
    // it is held to that at every clock edge instead of being counted.
    always @(posedge CLK) begin
        if (spare && (D !== 1'b0 || SI !== 1'b0 || SE !== 1'b0)) begin
            spare_fault(path, $sformatf("D %b, SI %b and SE %b at a clock edge", D, SI, SE));
        end
    end

    // A capture edge must see scan enable low and load D, which the flop
    // holds inverted on QN after its output delay.
    always @(posedge CLK) begin
        if (capturing && !spare) begin
            edges++;
            expected = ~D;
            if (SE !== 1'b0) begin
                fault(path, $sformatf("SE is %b at a capture edge", SE));
            end
            #0.05;
            if (QN !== expected) begin
                fault(path, $sformatf("QN is %b after a capture edge, D gave %b", QN, expected));
            end else if (engine) begin
                engine_captures++;
            end else begin
                top_captures++;
            end
        end
    end

    // Every engine flop takes both at-speed pulses.
    always @(capture_done) begin
        if (engine && !spare && edges != 2) begin
            fault(path, $sformatf("%0d capture edges, 2 expected", edges));
        end
    end

endmodule
