// ============================================================================
// rimu_engine_loader.sv : set syndrome from the replayed measured blocks
// ============================================================================

module rimu_engine_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,

  input  logic        block_valid,
  input  logic [4:0]  block_index,
  input  logic [31:0] block_data,

  output logic        transform_read,
  output logic [7:0]  transform_address,
  input  logic [10:0] transform_word,

  input  logic [4:0]  row,
  output logic [31:0] syndrome_row
);

  // ==========================================================================
  // Transform reads
  // ==========================================================================

  // Words 128 + 4m + j are requested in the cycle block m arrives and the
  // three after it, so they reach the macro in the four cycles after it.
  logic [4:0] burst_block;
  logic [1:0] burst_step;
  logic       burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst      <= 1'b0;
      burst_step <= 2'd0;
    end else if (block_valid) begin
      burst      <= 1'b1;
      burst_step <= 2'd1;
    end else if (burst) begin
      burst      <= burst_step != 2'd3;
      burst_step <= burst_step + 2'd1;
    end
  end

  always_ff @(posedge clk)
    if (block_valid)
      burst_block <= block_index;

  logic [4:0] read_block;

  assign read_block        = block_valid ? block_index : burst_block;
  assign transform_read    = block_valid | burst;
  assign transform_address = {1'b1, read_block, block_valid ? 2'd0 : burst_step};

  // Block m is still in use when block m + 1 arrives, hence two registers.
  logic [31:0] block [2];

  always_ff @(posedge clk)
    if (block_valid)
      block[block_index[0]] <= block_data;

  // Transform word three cycles after its request
  logic sent;
  logic read;
  logic ready;
  logic sent_parity;
  logic read_parity;
  logic ready_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent  <= 1'b0;
      read  <= 1'b0;
      ready <= 1'b0;
    end else begin
      sent  <= transform_read;
      read  <= sent;
      ready <= read;
    end
  end

  always_ff @(posedge clk) begin
    sent_parity  <= read_block[0];
    read_parity  <= sent_parity;
    ready_parity <= read_parity;
  end

  // ==========================================================================
  // Set syndrome
  // ==========================================================================

  logic [4:0]  target_row;
  logic [4:0]  rotation;
  logic        term_valid;
  logic [31:0] source;
  logic [31:0] rotated;

  assign {term_valid, rotation, target_row} = transform_word;
  assign source = block[ready_parity];

  // Bit i of the set row takes measured check 32m + ((i + q) mod 32)
  always_comb
    for (int i = 0; i < 32; i++)
      rotated[i] = source[5'(i) + rotation];

  logic [31:0] syndrome [32];

  for (genvar r = 0; r < 32; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (slot_start)
        syndrome[r] <= 32'd0;
      else if (ready & term_valid & (target_row == 5'(r)))
        syndrome[r] <= syndrome[r] ^ rotated;
    end
  end

  always_ff @(posedge clk)
    syndrome_row <= syndrome[row];

endmodule
