// ============================================================================
// rimu_mem_2p.sv : two-port register file wrapper with BIST collar
// ============================================================================

module rimu_mem_2p #(
  parameter  int DEPTH      = 64,
  parameter  bit ZERO_READS = 1'b0,
  localparam int ABITS      = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_enable,
  input  logic [ABITS-1:0] read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             read_zero,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]      read_data,

  input  logic             write_enable,
  input  logic [ABITS-1:0] write_address,
  input  logic [63:0]      write_data,
  output logic [63:0]      write_data_q,

  input  logic             bist_mode,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [7:0]       bist_waddr,
  input  logic [7:0]       bist_raddr,
  input  logic             bist_wdata,
  input  logic             bist_rexp,
  input  logic             bist_clear,
  output logic             bist_fail
);

  // ==========================================================================
  // Input stage with BIST mux
  // ==========================================================================

  // BIST addresses beyond the depth give no access and no compare
  logic bist_read;
  logic bist_write;
  logic read_next;
  logic write_next;

  assign bist_read  = bist_mode & bist_re & (bist_raddr < 8'(DEPTH));
  assign bist_write = bist_mode & bist_we & (bist_waddr < 8'(DEPTH));
  assign read_next  = bist_mode ? bist_read : read_enable;
  assign write_next = bist_mode ? bist_write : write_enable;

  logic             read_q;
  logic             write_q;
  logic [ABITS-1:0] read_address_q;
  logic [ABITS-1:0] write_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= read_next;
      write_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next)
      read_address_q <= bist_mode ? bist_raddr[ABITS-1:0] : read_address;
    if (write_next)
      write_address_q <= bist_mode ? bist_waddr[ABITS-1:0] : write_address;
  end

  // The write data register loads every cycle. A REPEAT merge reads back
  // the word that the first entry of its pair left in it.
  always_ff @(posedge clk)
    write_data_q <= bist_mode ? {64{bist_wdata}} : write_data;

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] macro_data;

  if (DEPTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rdata_out (macro_data),
      .raddr_in  (read_address_q),
      .ren_in    (read_q),
      .rclk      (clk),
      .wdata_in  (write_data_q),
      .waddr_in  (write_address_q),
      .wen_in    (write_q),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end else begin : g_macro
    fakeregfile_128x64 u_macro (
      .rdata_out (macro_data),
      .raddr_in  (read_address_q),
      .ren_in    (read_q),
      .rclk      (clk),
      .wdata_in  (write_data_q),
      .waddr_in  (write_address_q),
      .wen_in    (write_q),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end

  // ==========================================================================
  // Output register and collar
  // ==========================================================================

  logic read_d1;
  logic bist_read_q;
  logic bist_read_d1;
  logic bist_read_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1      <= 1'b0;
      bist_read_q  <= 1'b0;
      bist_read_d1 <= 1'b0;
      bist_read_d2 <= 1'b0;
    end else begin
      read_d1      <= read_q;
      bist_read_q  <= bist_read;
      bist_read_d1 <= bist_read_q;
      bist_read_d2 <= bist_read_d1;
    end
  end

  // A zero read loads 0 into the output register at the read latency,
  // without a macro access
  logic zero_d1;

  if (ZERO_READS) begin : g_zero
    logic zero_q;
    logic zero_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        zero_q    <= 1'b0;
        zero_held <= 1'b0;
      end else begin
        zero_q    <= read_zero & !bist_mode;
        zero_held <= zero_q;
      end
    end

    assign zero_d1 = zero_held;
  end else begin : g_read
    assign zero_d1 = 1'b0;
  end

  always_ff @(posedge clk)
    if (read_d1 | zero_d1)
      read_data <= zero_d1 ? 64'd0 : macro_data;

  // Expected background, aligned with the output register
  logic expect_q;
  logic expect_d1;
  logic expect_d2;

  always_ff @(posedge clk) begin
    expect_q  <= bist_rexp;
    expect_d1 <= expect_q;
    expect_d2 <= expect_d1;
  end

  logic mismatch;

  assign mismatch = |(read_data ^ {64{expect_d2}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_read_d2 & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
