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

    // Scan takes the reset straight from the pin. The bypass is built from
    // kit cells so that synthesis can't merge it into the logic it resets,
    // which would let the raw pin reach core registers with test_mode low.
    logic functional;

    INVx1_ASAP7_75t_R u_mode_invert (
        .A  (test_mode),
        .Y  (functional)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (async_rst_n),
        .B1 (functional),
        .B2 (chain[STAGES-1]),
        .Y  (rst_n)
    );

endmodule
