// ============================================================================
// rimu_engine_shifter.sv : two-stage cyclic shifter of lane elements
// ============================================================================

module rimu_engine_shifter #(
  parameter  int ELEMENTS = 32,
  parameter  int WIDTH    = 8,
  parameter  bit REVERSE  = 1'b0,
  localparam int SBITS    = $clog2(ELEMENTS)
) (
  input  logic                           clk,

  input  logic [SBITS-3:0]               coarse_shift,
  input  logic [ELEMENTS-1:0][WIDTH-1:0] data_in,

  input  logic [1:0]                     fine_shift,
  input  logic                           fill,
  input  logic [WIDTH-1:0]               fill_value,
  output logic [ELEMENTS-1:0][WIDTH-1:0] data_out
);

  // Element i takes input (i + s) mod ELEMENTS, or (i - s) mod ELEMENTS in
  // reverse. The first stage moves by 4 * coarse_shift and the second by
  // fine_shift. With fill, the second stage loads fill_value into every
  // element instead.
  localparam int COARSE = ELEMENTS / 4;

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  logic [ELEMENTS-1:0][WIDTH-1:0] first_next;
  logic [ELEMENTS-1:0][WIDTH-1:0] first_q;

  always_comb begin
    first_next = '0;
    for (int i = 0; i < ELEMENTS; i++)
      for (int step = 0; step < COARSE; step++)
        if (coarse_shift == (SBITS-2)'(step))
          first_next[i] = data_in[REVERSE ? (i + ELEMENTS - 4*step) % ELEMENTS
                                          : (i + 4*step) % ELEMENTS];
  end

  always_ff @(posedge clk)
    first_q <= first_next;

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  logic [ELEMENTS-1:0][WIDTH-1:0] second_next;

  always_comb begin
    second_next = '0;
    for (int i = 0; i < ELEMENTS; i++)
      for (int step = 0; step < 4; step++)
        if (fine_shift == 2'(step))
          second_next[i] = first_q[REVERSE ? (i + ELEMENTS - step) % ELEMENTS
                                           : (i + step) % ELEMENTS];
  end

  always_ff @(posedge clk)
    data_out <= fill ? {ELEMENTS{fill_value}} : second_next;

endmodule
