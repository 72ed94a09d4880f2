// ==========================================================================
// rimu_reset_sync.sv : reset synchronizer with test bypass
// ==========================================================================

module rimu_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic held;

    // Asserted at once, released on the second clk edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // Scan takes the reset straight from the pin
    assign rst_n = test_mode ? async_rst_n : held;

endmodule
