// ============================================================================
// rimu_engine_fifo.sv : latch-array message FIFO of the layer in flight
// ============================================================================

module rimu_engine_fifo #(
  parameter  int DEPTH = 20,
  parameter  int WIDTH = 460,
  localparam int PBITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write_enable,
  input  logic [PBITS-1:0] write_slot,
  input  logic [WIDTH-1:0] write_data,

  input  logic [DEPTH-1:0] read_select,
  output logic [WIDTH-1:0] read_data
);

  // write_enable comes one cycle ahead of write_data. The slot's gate opens
  // its latches in the high phase of the next cycle, while write_data holds
  // the value of that cycle's register. A slot is never read at the edge
  // that opens it, because simulators differ on such a read.
  logic [DEPTH-1:0]  gated_clk;
  logic [WIDTH-1:0]  storage [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    rimu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_slot == PBITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[slot])
    );

    always_latch
      if (gated_clk[slot])
        storage[slot] = write_data;
  end

  // One-hot read select
  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < DEPTH; slot++)
      read_data = read_data | (storage[slot] & {WIDTH{read_select[slot]}});
  end

endmodule
