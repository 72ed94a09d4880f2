// ============================================================================
// rimu_mem_1p.sv : single-port schedule RAM wrapper with BIST collar
// ============================================================================

module rimu_mem_1p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_waddr,
  input  logic [7:0]  bist_raddr,
  input  logic        bist_wdata,
  input  logic        bist_rexp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // ==========================================================================
  // Input stage with BIST mux
  // ==========================================================================

  // A BIST read goes ahead only in a cycle without a BIST write
  logic bist_read;
  logic access_next;
  logic write_next;

  assign bist_read   = bist_mode & bist_re & ~bist_we;
  assign access_next = bist_mode ? (bist_we | bist_re) : access;
  assign write_next  = bist_mode ? bist_we : write;

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= access_next;
      write_q  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (access_next)
      address_q <= bist_mode ? (bist_we ? bist_waddr : bist_raddr) : address;
    if (access_next & write_next)
      write_data_q <= bist_mode ? {32{bist_wdata}} : write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (access_q)
  );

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
      read_d1      <= access_q & ~write_q;
      bist_read_q  <= bist_read;
      bist_read_d1 <= bist_read_q;
      bist_read_d2 <= bist_read_d1;
    end
  end

  always_ff @(posedge clk)
    if (read_d1)
      read_data <= macro_data;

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

  assign mismatch = |(read_data ^ {32{expect_d2}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_read_d2 & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
