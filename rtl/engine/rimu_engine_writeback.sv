// ============================================================================
// rimu_engine_writeback.sv : phase B scheduling and posterior write-back
// ============================================================================

module rimu_engine_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic [7:0]  nentries,
  input  logic        bank,

  input  logic        layer_closed,
  input  logic        fifo_write,
  input  logic [4:0]  fifo_slot,
  input  logic        fifo_close,
  input  logic [10:0] fifo_control,
  output logic [19:0] read_enable,

  // Lanes
  output logic        copy,
  output logic        update,
  output logic        damp_partner,
  output logic        finish_partner,

  // Message write
  output logic        message_write,
  output logic [6:0]  message_address,

  // Reverse shifter
  output logic [2:0]  coarse_shift,
  output logic [1:0]  fine_shift,

  // Posterior write
  output logic        posterior_write,
  output logic        posterior_merge,
  output logic [5:0]  posterior_address
);

  localparam int FIFO_DEPTH = 20;
  localparam int READY_DELAY = 7;

  logic       restart;
  logic [6:0] last_index;

  assign restart    = !rst_n | slot_start;
  assign last_index = 7'(nentries - 8'd1);

  // ==========================================================================
  // Layer start
  // ==========================================================================

  // The last-entry flag of each FIFO slot is kept in flops, so that the
  // start of a layer does not wait on a latch read.
  logic [FIFO_DEPTH-1:0] layer_end;

  always_ff @(posedge clk)
    for (int slot = 0; slot < FIFO_DEPTH; slot++)
      if (fifo_write & (fifo_slot == 5'(slot)))
        layer_end[slot] <= fifo_close;

  // A layer closed in decision cycle t_last - 1 is ready at t_last + 6 and
  // starts once the layer before it has been read, which makes its start
  // B[L] = max(t_last + 6, B[L-1] + d[L-1]). At most one layer waits, since
  // the next layer's first entry issues no earlier than B[L] - 5.
  logic [FIFO_DEPTH-1:0] read_select;

  logic [READY_DELAY-1:0] closed_delay;
  logic                   waiting;
  logic                   ready;
  logic                   active;
  logic                   current_close;
  logic                   start;

  assign ready         = waiting | closed_delay[READY_DELAY-1];
  assign current_close = |(layer_end & read_select);
  assign start         = ready & (!active | current_close);
  assign copy          = start;

  logic [6:0] entry;

  always_ff @(posedge clk) begin
    if (restart) begin
      closed_delay <= '0;
      waiting      <= 1'b0;
      active       <= 1'b0;
      read_select  <= 20'd1;
      entry        <= 7'd0;
    end else begin
      closed_delay <= {closed_delay[READY_DELAY-2:0], layer_closed};
      waiting      <= ready & !start;
      active       <= start | (active & !current_close);
      if (active) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
        entry       <= (entry == last_index) ? 7'd0 : entry + 7'd1;
      end
    end
  end

  // FIFO read of entry k in B[L] + k + 1. No slot is selected between
  // layers, so a slot that opens for a write is never read at that edge.
  assign read_enable     = read_select & {FIFO_DEPTH{active}};
  assign update          = active;

  // ==========================================================================
  // Stages after the FIFO read
  // ==========================================================================

  logic       damp_valid;
  logic [6:0] damp_entry;
  logic [4:0] damp_column;
  logic [4:0] damp_shift;
  logic       damp_pair;

  logic       finish_valid;
  logic [6:0] finish_entry;
  logic [4:0] finish_column;
  logic [4:0] finish_shift;
  logic       finish_pair;

  logic       turn_valid;
  logic [4:0] turn_column;
  logic [1:0] turn_shift;
  logic       turn_pair;

  logic       write_valid;
  logic [4:0] write_column;
  logic       write_pair;

  always_ff @(posedge clk) begin
    if (restart) begin
      damp_valid   <= 1'b0;
      finish_valid <= 1'b0;
      turn_valid   <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      damp_valid   <= active;
      finish_valid <= damp_valid;
      turn_valid   <= finish_valid;
      write_valid  <= turn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      damp_entry  <= entry;
      damp_column <= fifo_control[4:0];
      damp_shift  <= fifo_control[9:5];
      damp_pair   <= fifo_control[10];
    end
    if (damp_valid) begin
      finish_entry  <= damp_entry;
      finish_column <= damp_column;
      finish_shift  <= damp_shift;
      finish_pair   <= damp_pair;
    end
    if (finish_valid) begin
      turn_column <= finish_column;
      turn_shift  <= finish_shift[1:0];
      turn_pair   <= finish_pair;
    end
    if (turn_valid) begin
      write_column <= turn_column;
      write_pair   <= turn_pair;
    end
  end

  // Damping in B[L] + k + 2, message write in B[L] + k + 4
  assign damp_partner    = damp_pair;
  assign message_write   = finish_valid;
  assign message_address = finish_entry;

  // New posterior and shift stages in B[L] + k + 3 and + 4
  assign finish_partner = finish_pair;
  assign coarse_shift   = finish_shift[4:2];
  assign fine_shift     = turn_shift;

  // The write register is loaded in B[L] + k + 5, so the column is written
  // in w = B[L] + k + 6. An entry followed by its REPEAT partner only loads
  // the write register, and the partner adds its change to it and writes.
  assign posterior_merge   = write_pair;
  assign posterior_write   = write_valid & !(turn_valid & turn_pair);
  assign posterior_address = {bank, write_column};

endmodule
