// ==========================================================================
// rimu_spine_fanout.sv : equal-depth broadcast along the engine spine
// ==========================================================================

module rimu_spine_fanout #(
    parameter int WIDTH = 1
) (
    input  logic                  clk,
    input  logic [WIDTH-1:0]      source,
    output logic [3:0][WIDTH-1:0] tap
);

    // One spine register per engine column. Stage s feeds column s (or
    // column 3 - s for a bus entering at the east end), and 3 - s local
    // registers bring every tap to a depth of four.

    logic [3:0][WIDTH-1:0] spine;

    always_ff @(posedge clk) begin
        spine[0] <= source;
        spine[1] <= spine[0];
        spine[2] <= spine[1];
        spine[3] <= spine[2];
    end

    assign tap[3] = spine[3];

    for (genvar stage = 0; stage < 3; stage++) begin : g_balance
        localparam int EXTRA = 3 - stage;

        logic [EXTRA-1:0][WIDTH-1:0] delay;

        always_ff @(posedge clk) begin
            delay[0] <= spine[stage];
            for (int i = 1; i < EXTRA; i++) begin
                delay[i] <= delay[i-1];
            end
        end

        assign tap[stage] = delay[EXTRA-1];
    end

endmodule
