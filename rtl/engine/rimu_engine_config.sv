// ============================================================================
// rimu_engine_config.sv : engine registers and configuration access
// ============================================================================

module rimu_engine_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,

  output logic [5:0]  ncols,
  output logic [7:0]  nentries,
  output logic [3:0]  alpha,
  output logic [3:0]  beta,
  output logic [4:0]  keep,

  input  logic        status_overrun,
  input  logic        status_error,
  input  logic        itime_load,
  input  logic [19:0] itime_value,
  input  logic [7:0]  bist_fail,

  output logic        schedule_access,
  output logic        schedule_write,
  output logic [7:0]  schedule_address,
  input  logic [31:0] schedule_read_data,

  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam logic [7:0] CODE    = 8'h00;
  localparam logic [7:0] NORM    = 8'h01;
  localparam logic [7:0] ESTATUS = 8'h02;
  localparam logic [7:0] ECLEAR  = 8'h03;
  localparam logic [7:0] ITIME   = 8'h04;

  logic register_access;
  logic register_write;

  assign register_access  = select & address[8];
  assign register_write   = register_access & write;
  assign schedule_access  = select & !address[8] & (write | read);
  assign schedule_write   = write;
  assign schedule_address = address[7:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        overrun_flag;
  logic        error_flag;
  logic [19:0] itime;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ncols    <= 6'd0;
      nentries <= 8'd0;
      alpha    <= 4'd0;
      beta     <= 4'd0;
    end else begin
      if (register_write & (address[7:0] == CODE)) begin
        ncols    <= write_data[5:0];
        nentries <= write_data[15:8];
      end
      if (register_write & (address[7:0] == NORM)) begin
        alpha <= write_data[3:0];
        beta  <= write_data[7:4];
      end
    end
  end

  // 16 - BETA, the share of the new message in the damped one
  assign keep = 5'd16 - 5'(beta);

  logic clear;

  assign clear = register_write & (address[7:0] == ECLEAR) & write_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      error_flag   <= 1'b0;
      itime        <= 20'd0;
    end else begin
      overrun_flag <= status_overrun | (overrun_flag & !clear);
      error_flag   <= status_error | (error_flag & !clear);
      if (itime_load)
        itime <= itime_value;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Every register fits in bits 19:0
  logic [19:0] register_value;

  always_comb begin
    register_value = 20'd0;
    case (address[7:0])
      CODE:    register_value = {4'd0, nentries, 2'd0, ncols};
      NORM:    register_value = {12'd0, beta, alpha};
      ESTATUS: register_value = {4'd0, bist_fail, 6'd0, error_flag, overrun_flag};
      ITIME:   register_value = itime;
      default: register_value = 20'd0;
    endcase
  end

  // Read data leaves five cycles after the registered request, the schedule
  // word from the macro's output register, which no other read disturbs in
  // idle.
  logic        read_request;
  logic [3:0]  read_delay;
  logic        read_macro;
  logic [19:0] read_hold;

  assign read_request = select & read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_delay <= 4'd0;
    else
      read_delay <= {read_delay[2:0], read_request};
  end

  always_ff @(posedge clk)
    if (read_request) begin
      read_macro <= !address[8];
      read_hold  <= register_value;
    end

  assign read_valid = read_delay[3];
  assign read_data  = !read_valid ? 32'd0 : read_macro ? schedule_read_data : {12'd0, read_hold};

endmodule
