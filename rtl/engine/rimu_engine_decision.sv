// ============================================================================
// rimu_engine_decision.sv : hard decision, result and correction stream
// ============================================================================

module rimu_engine_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic [11:0] slot_cycle,
  input  logic [5:0]  ncols,
  input  logic        bank,

  input  logic        decision,
  input  logic        decision_first,
  input  logic        decision_close,
  input  logic        decision_weight,
  input  logic [31:0] decision_signs,
  input  logic [31:0] syndrome_row,

  input  logic        overrun,
  input  logic        schedule_error,

  output logic        result_valid,
  output logic        result_ok,
  output logic [10:0] result_weight,
  output logic [10:0] result_unsat,

  input  logic        stream_go,
  output logic        stream_read,
  output logic [5:0]  stream_address,
  input  logic [31:0] posterior_signs,
  output logic        stream_valid,
  output logic        stream_last,
  output logic [31:0] stream_word
);

  localparam logic [11:0] RESULT = 12'd2192;

  function automatic logic [4:0] ones(input logic [15:0] half);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(half[i]);
    return count;
  endfunction

  logic restart;

  assign restart = !rst_n | slot_start;

  // ==========================================================================
  // Residual per layer
  // ==========================================================================

  logic [31:0] residual;
  logic [31:0] residual_next;
  logic [31:0] layer_word;
  logic        layer_valid;
  logic [31:0] weight_word;
  logic        weight_valid;

  assign residual_next = (decision_first ? syndrome_row : residual) ^ decision_signs;

  always_ff @(posedge clk) begin
    if (restart) begin
      layer_valid  <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      layer_valid  <= decision & decision_close;
      weight_valid <= decision & decision_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (decision)
      residual <= residual_next;
    if (decision & decision_close)
      layer_word <= residual_next;
    if (decision & decision_weight)
      weight_word <= decision_signs;
  end

  // ==========================================================================
  // Counts and result
  // ==========================================================================

  // Ones are counted by halves in one cycle and added in the next
  logic       layer_counted;
  logic       weight_counted;
  logic [4:0] layer_low;
  logic [4:0] layer_high;
  logic [4:0] weight_low;
  logic [4:0] weight_high;

  always_ff @(posedge clk) begin
    if (restart) begin
      layer_counted  <= 1'b0;
      weight_counted <= 1'b0;
    end else begin
      layer_counted  <= layer_valid;
      weight_counted <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    layer_low   <= ones(layer_word[15:0]);
    layer_high  <= ones(layer_word[31:16]);
    weight_low  <= ones(weight_word[15:0]);
    weight_high <= ones(weight_word[31:16]);
  end

  logic [10:0] unsat;
  logic [10:0] weight;

  always_ff @(posedge clk) begin
    if (restart) begin
      unsat  <= 11'd0;
      weight <= 11'd0;
    end else begin
      if (layer_counted)
        unsat <= unsat + 11'(layer_low) + 11'(layer_high);
      if (weight_counted)
        weight <= weight + 11'(weight_low) + 11'(weight_high);
    end
  end

  // An overrun or a schedule error reports the largest weight and count, so
  // the selector takes this engine only when every engine failed the same way.
  logic result_failed;

  assign result_failed = overrun | schedule_error;
  assign result_valid  = !slot_start & (slot_cycle == RESULT);
  assign result_ok     = result_valid & (unsat == 11'd0) & !result_failed;
  assign result_weight = result_valid ? (result_failed ? 11'h7FF : weight) : 11'd0;
  assign result_unsat  = result_valid ? (result_failed ? 11'h7FF : unsat) : 11'd0;

  // ==========================================================================
  // Correction stream
  // ==========================================================================

  // Column 0 of the decoded bank is read at cycle 2192 and kept from the
  // posterior output register in cycle 2195, so word 0 can leave three
  // cycles after stream_go. Words 1 to 31 are read from then on. The output
  // register itself changes with any later read, a second stream or a BIST
  // read, so word 0 is not taken from it.
  logic       stream_bank;
  logic       stream_running;
  logic [4:0] stream_column;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_bank <= 1'b0;
    else if (result_valid)
      stream_bank <= bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      stream_column  <= 5'd0;
    end else if (stream_go) begin
      stream_running <= 1'b1;
      stream_column  <= 5'd2;
    end else if (stream_running) begin
      stream_running <= stream_column != 5'd31;
      stream_column  <= stream_column + 5'd1;
    end
  end

  assign stream_read    = stream_go | stream_running;
  assign stream_address = {stream_bank, stream_go ? 5'd1 : stream_column};

  logic       go_read;
  logic       go_ready;
  logic       word_running;
  logic [4:0] word_column;
  logic [4:0] current_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_read      <= 1'b0;
      go_ready     <= 1'b0;
      word_running <= 1'b0;
      word_column  <= 5'd0;
    end else begin
      go_read  <= stream_go;
      go_ready <= go_read;
      if (go_ready) begin
        word_running <= 1'b1;
        word_column  <= 5'd1;
      end else if (word_running) begin
        word_running <= word_column != 5'd31;
        word_column  <= word_column + 5'd1;
      end
    end
  end

  logic [31:0] word_zero;

  always_ff @(posedge clk)
    if (!slot_start && slot_cycle == RESULT + 12'd3)
      word_zero <= posterior_signs;

  // Words of columns at or beyond NCOLS are zero
  assign current_column = go_ready ? 5'd0 : word_column;
  assign stream_valid   = go_ready | word_running;
  assign stream_last    = stream_valid & (current_column == 5'd31);
  assign stream_word    = (stream_valid & ({1'b0, current_column} < ncols)) ?
                          (go_ready ? word_zero : posterior_signs) : 32'd0;

endmodule
