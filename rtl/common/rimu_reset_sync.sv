// ==========================================================================
// rimu_reset_sync.sv : reset synchronizer with test bypass
// ==========================================================================

module rimu_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic [STAGES-1:0] chain;

    // Asserted at once, released on the STAGES-th clk edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            chain <= '0;
        end else begin
            chain <= (chain << 1) | STAGES'(1);
        end
    end

    // Scan takes the reset straight from the pin
    assign rst_n = test_mode ? async_rst_n : chain[STAGES-1];

endmodule
