// ============================================================================
// rimu_engine_sequencer.sv : slot timeline, schedule walk and issue control
// ============================================================================

module rimu_engine_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic [5:0]  ncols,
  input  logic [7:0]  nentries,

  // Schedule port
  input  logic        transform_read,
  input  logic [7:0]  transform_address,
  input  logic        config_access,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  output logic        schedule_access,
  output logic        schedule_write,
  output logic [7:0]  schedule_address,
  input  logic [24:0] schedule_word,

  // Posterior and message reads
  output logic        posterior_read,
  output logic [5:0]  posterior_address,
  output logic        message_read,
  output logic        message_zero,
  output logic [6:0]  message_address,

  // Forward shifter
  output logic [2:0]  coarse_shift,
  output logic [1:0]  fine_shift,
  output logic        prior_fill,
  output logic [7:0]  prior_value,

  // Variable-to-check stage
  output logic [4:0]  check_row,
  output logic        fifo_write,
  output logic [4:0]  fifo_slot,
  output logic        fifo_close,

  // Check-node stage
  output logic        accumulate,
  output logic [3:0]  position,
  output logic [10:0] fifo_control,
  output logic        decision,
  output logic        decision_close,
  output logic        decision_weight,

  // Write-back
  output logic        layer_closed,
  output logic        bank,

  // Window status
  output logic [11:0] slot_cycle,
  output logic        overrun,
  output logic        schedule_error,
  output logic        status_overrun,
  output logic        status_error,
  output logic        itime_load,
  output logic [19:0] itime
);

  localparam logic [11:0] IDLE        = 12'hFFF;
  localparam logic [11:0] FETCH_FIRST = 12'd128;
  localparam logic [11:0] FETCH_LAST  = 12'd2043;
  localparam logic [11:0] ISSUE_LAST  = 12'd2046;
  localparam logic [11:0] DECIDE      = 12'd2046;
  localparam logic [11:0] OVERRUN_AT  = 12'd2048;
  localparam logic [11:0] LAST_WRITE  = 12'd2047;
  localparam logic [11:0] COLUMN_ZERO = 12'd2191;
  localparam logic [11:0] RESULT      = 12'd2192;
  localparam logic [3:0]  LAST_ITERATION = 4'd11;
  localparam int          FIFO_DEPTH  = 20;

  // ==========================================================================
  // Slot timeline
  // ==========================================================================

  // slot_cycle reads N in slot cycle N from cycle 1 on. Cycle 0 is the
  // cycle of slot_start itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= IDLE;
    else if (slot_start)
      slot_cycle <= 12'd1;
    else if (slot_cycle != IDLE)
      slot_cycle <= slot_cycle + 12'd1;
  end

  // Posterior bank by window parity, so the first window after reset uses 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank <= 1'b1;
    else if (slot_start)
      bank <= ~bank;
  end

  logic       restart;
  logic       decode_valid;
  logic [6:0] last_index;

  assign restart      = !rst_n | slot_start;
  assign decode_valid = (nentries != 8'd0) & (nentries <= 8'd128);
  assign last_index   = 7'(nentries - 8'd1);

  // ==========================================================================
  // Schedule fetch
  // ==========================================================================

  logic [6:0]  fetch_entry;
  logic [3:0]  fetch_iteration;
  logic        fetch_done;
  logic        fetch_request;
  logic        fetch_sent;
  logic        fetch_read;
  logic        fetch_ready;
  logic [1:0]  queue_count;
  logic [24:0] queue [3];
  logic [2:0]  credit;
  logic        issue;

  // Up to three words are fetched ahead of issue. That covers the three
  // cycles from request to head, so fetching never delays an issue.
  assign credit        = 3'(queue_count) + 3'(fetch_sent) + 3'(fetch_read) + 3'(fetch_ready);
  assign fetch_request = !slot_start & decode_valid & !fetch_done
                       & (slot_cycle >= FETCH_FIRST) & (slot_cycle <= FETCH_LAST)
                       & (credit < 3'd3 + 3'(issue));

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_entry     <= 7'd0;
      fetch_iteration <= 4'd0;
      fetch_done      <= 1'b0;
      fetch_sent      <= 1'b0;
      fetch_read      <= 1'b0;
      fetch_ready     <= 1'b0;
    end else begin
      fetch_sent  <= fetch_request;
      fetch_read  <= fetch_sent;
      fetch_ready <= fetch_read;
      if (fetch_request) begin
        if (fetch_entry == last_index) begin
          fetch_entry     <= 7'd0;
          fetch_iteration <= fetch_iteration + 4'd1;
          fetch_done      <= fetch_iteration == LAST_ITERATION;
        end else begin
          fetch_entry <= fetch_entry + 7'd1;
        end
      end
    end
  end

  // Head of the fetch queue, bypassing from the macro's output register
  logic [24:0] head;
  logic        head_valid;
  logic        queue_shift;
  logic        queue_push;
  logic [1:0]  push_slot;

  assign head        = (queue_count != 2'd0) ? queue[0] : schedule_word;
  assign head_valid  = (queue_count != 2'd0) | fetch_ready;
  assign queue_shift = issue & (queue_count != 2'd0);
  assign queue_push  = fetch_ready & !(issue & (queue_count == 2'd0));
  assign push_slot   = queue_count - 2'(queue_shift);

  always_ff @(posedge clk) begin
    if (restart)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_shift);
  end

  always_ff @(posedge clk) begin
    if (queue_shift) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (queue_push)
      queue[push_slot] <= schedule_word;
  end

  // ==========================================================================
  // Issue rule
  // ==========================================================================

  logic [4:0] head_column;
  logic [4:0] head_shift;
  logic       head_end;
  logic       head_first;
  logic       head_repeat;
  logic [6:0] head_prior;
  logic [4:0] head_row;

  assign {head_row, head_prior, head_repeat, head_first, head_end, head_shift, head_column} = head;

  logic [6:0]  issue_entry;
  logic [3:0]  issue_iteration;
  logic        issue_done;
  logic [3:0]  layer_position;
  logic [4:0]  previous_column;
  logic        previous_first;
  logic [6:0]  previous_prior;
  logic        previous_partner;
  logic [5:0]  previous_start;
  logic [5:0]  free_from;
  logic [31:0] column_free;

  logic iteration_zero;
  logic exempt;
  logic layer_free;
  logic last_entry;
  logic close;
  logic partner;
  logic bad_repeat;
  logic final_entry;
  logic head_use_prior;
  logic [6:0] head_prior_value;

  // An entry issuing in cycle t is decided in t - 1. It waits for the last
  // write scheduled on its column, unless it is FIRST in iteration 0 or a
  // REPEAT partner, and the first entry of a layer waits for B[L-1] - 5.
  assign iteration_zero   = issue_iteration == 4'd0;
  assign exempt           = head_repeat | (iteration_zero & head_first);
  assign layer_free       = (layer_position != 4'd0) | (previous_start <= 6'd6);
  assign issue            = !slot_start & decode_valid & !issue_done & (slot_cycle <= ISSUE_LAST)
                          & head_valid & (exempt | column_free[head_column]) & layer_free;

  // Layer close at LAYER_END, DMAX or the last entry
  assign last_entry       = issue_entry == last_index;
  assign close            = head_end | (layer_position == 4'd15) | last_entry;
  assign partner          = head_repeat & (layer_position != 4'd0);
  assign bad_repeat       = head_repeat & ((layer_position == 4'd0) | (head_column != previous_column)
                                           | previous_partner);
  assign final_entry      = last_entry & (issue_iteration == LAST_ITERATION);
  assign head_use_prior   = iteration_zero & (head_first | (partner & previous_first));
  assign head_prior_value = (partner & previous_first) ? previous_prior : head_prior;

  // B[L] = max(t_last + 6, B[L-1] + d[L-1]). B[L-1] and B[L-1] + d[L-1]
  // are kept as counts down to the current cycle, and start_gap is
  // B[L] - (t_last - 1).
  logic [5:0]  start_gap;

  assign start_gap = (free_from < 6'd7) ? 6'd7 : free_from;

  assign layer_closed = issue & close;

  always_ff @(posedge clk) begin
    if (restart) begin
      previous_start <= 6'd0;
      free_from      <= 6'd0;
    end else if (issue & close) begin
      previous_start <= start_gap - 6'd1;
      free_from      <= start_gap + 6'(layer_position);
    end else begin
      previous_start <= previous_start - 6'(previous_start != 6'd0);
      free_from      <= free_from - 6'(free_from != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      issue_entry      <= 7'd0;
      issue_iteration  <= 4'd0;
      issue_done       <= 1'b0;
      layer_position   <= 4'd0;
      previous_partner <= 1'b0;
    end else if (issue) begin
      layer_position   <= close ? 4'd0 : layer_position + 4'd1;
      previous_partner <= partner;
      if (last_entry) begin
        issue_entry     <= 7'd0;
        issue_iteration <= issue_iteration + 4'd1;
        issue_done      <= final_entry;
      end else begin
        issue_entry <= issue_entry + 7'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (issue) begin
      previous_column <= head_column;
      previous_first  <= head_first;
      previous_prior  <= head_prior;
    end

  // ==========================================================================
  // Column scoreboard
  // ==========================================================================

  // countdown[c] is max(w_c - now, 0) for the last write scheduled on column
  // c, and writes are scheduled when their layer closes. Until then a column
  // of the open layer keeps its position in the layer in the same register.
  // Such a column has no earlier write pending, and a second entry of it in
  // the layer is not held back.
  logic [5:0]  countdown [32];
  logic [31:0] member;

  // Write cycles of the closing layer, formed ahead of the issue decision
  logic [5:0] head_write;

  assign head_write = start_gap + 6'd5 + 6'(layer_position);

  for (genvar c = 0; c < 32; c++) begin : g_column
    logic       hit;
    logic [5:0] member_write;
    logic [5:0] count_down;

    assign hit            = issue & (head_column == 5'(c));
    assign member_write   = start_gap + 6'd5 + 6'(countdown[c][3:0]);
    assign count_down     = countdown[c] - 6'(countdown[c] != 6'd0);
    assign column_free[c] = member[c] | (countdown[c] == 6'd0);

    always_ff @(posedge clk) begin
      if (restart) begin
        countdown[c] <= 6'd0;
        member[c]    <= 1'b0;
      end else if (issue & close) begin
        countdown[c] <= hit ? head_write : member[c] ? member_write : count_down;
        member[c]    <= 1'b0;
      end else begin
        countdown[c] <= hit ? 6'(layer_position) : member[c] ? countdown[c] : count_down;
        member[c]    <= member[c] | hit;
      end
    end
  end

  // ==========================================================================
  // Iteration figures and window status
  // ==========================================================================

  // Iteration i lasts t_first[i+1] - t_first[i] and the last one
  // w_last + 1 - t_first[11]. iteration_count is the current cycle less
  // t_first of the running iteration, held at 255.
  logic [7:0] iteration_count;
  logic [7:0] elapsed;
  logic [8:0] final_span;

  assign elapsed    = (iteration_count == 8'd255) ? 8'd255 : iteration_count + 8'd1;
  assign final_span = ((issue_entry == 7'd0) ? 9'd0 : 9'(elapsed)) + 9'(start_gap)
                    + 9'(layer_position) + 9'd6;

  always_ff @(posedge clk) begin
    if (restart)
      iteration_count <= 8'd0;
    else if (issue & (issue_entry == 7'd0))
      iteration_count <= 8'd0;
    else
      iteration_count <= elapsed;
  end

  // Lengths compared a cycle after the issue
  logic       length_valid;
  logic [7:0] length;
  logic       final_valid;
  logic [7:0] final_length;
  logic [5:0] final_offset;

  always_ff @(posedge clk) begin
    if (restart) begin
      length_valid <= 1'b0;
      final_valid  <= 1'b0;
    end else begin
      length_valid <= issue & (issue_entry == 7'd0) & !iteration_zero;
      final_valid  <= issue & final_entry;
    end
  end

  always_ff @(posedge clk) begin
    length       <= elapsed;
    final_length <= (final_span > 9'd255) ? 8'd255 : final_span[7:0];
    final_offset <= start_gap + 6'(layer_position) + 6'd6;
  end

  logic [7:0]  longest;
  logic [7:0]  candidate;
  logic        finished;
  logic [11:0] final_write;

  always_comb begin
    candidate = 8'd0;
    if (length_valid)
      candidate = length;
    if (final_valid & (final_length > candidate))
      candidate = final_length;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      longest  <= 8'd0;
      finished <= 1'b0;
    end else begin
      if (candidate > longest)
        longest <= candidate;
      if (final_valid)
        finished <= 1'b1;
    end
  end

  // Last write w_last
  always_ff @(posedge clk)
    if (final_valid)
      final_write <= slot_cycle - 12'd1 + 12'(final_offset);

  // The decode overruns when w_last is not scheduled by cycle 2047. It is
  // judged at 2048, when w_last of a decision in cycle 2046 is known.
  logic overrun_now;

  assign overrun_now    = !slot_start & (slot_cycle == OVERRUN_AT) & decode_valid
                        & (!finished | (final_write > LAST_WRITE));
  assign status_overrun = overrun_now;

  always_ff @(posedge clk) begin
    if (restart)
      overrun <= 1'b0;
    else if (overrun_now)
      overrun <= 1'b1;
  end

  // Flagged: a layer over DMAX entries, and a REPEAT that does not follow
  // an entry of its column in its layer or that follows another REPEAT.
  // A last entry without LAYER_END closes its layer without a flag.
  logic error_now;

  assign error_now    = issue & (((layer_position == 4'd15) & !head_end & !last_entry) | bad_repeat);
  assign status_error = error_now | (slot_start & !decode_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      schedule_error <= 1'b0;
    else if (slot_start)
      schedule_error <= !decode_valid;
    else if (error_now)
      schedule_error <= 1'b1;
  end

  // An unfinished or overrun decode reads as all ones
  assign itime_load = !slot_start & (slot_cycle == RESULT);
  assign itime      = (finished & !overrun) ? {final_write + 12'd1 - 12'd128, longest} : 20'hFFFFF;

  // ==========================================================================
  // Hard-decision walk
  // ==========================================================================

  logic       decision_request;
  logic [6:0] decision_entry;
  logic       decision_sent;
  logic       decision_read;
  logic       decision_ready;
  logic       decision_last_sent;
  logic       decision_last_read;
  logic       decision_last_ready;
  logic       decision_new_layer;

  always_ff @(posedge clk) begin
    if (restart) begin
      decision_request <= 1'b0;
      decision_entry   <= 7'd0;
    end else if (slot_cycle == DECIDE) begin
      decision_request <= decode_valid;
    end else if (decision_request) begin
      decision_request <= decision_entry != last_index;
      decision_entry   <= decision_entry + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      decision_sent  <= 1'b0;
      decision_read  <= 1'b0;
      decision_ready <= 1'b0;
    end else begin
      decision_sent  <= decision_request;
      decision_read  <= decision_sent;
      decision_ready <= decision_read;
    end
  end

  always_ff @(posedge clk) begin
    decision_last_sent  <= decision_entry == last_index;
    decision_last_read  <= decision_last_sent;
    decision_last_ready <= decision_last_read;
  end

  logic word_end;

  assign word_end = schedule_word[10] | decision_last_ready;

  always_ff @(posedge clk) begin
    if (restart)
      decision_new_layer <= 1'b1;
    else if (decision_ready)
      decision_new_layer <= word_end;
  end

  // ==========================================================================
  // Schedule port
  // ==========================================================================

  // Transform, hard decision, fetch, then configuration in idle
  always_comb begin
    schedule_access  = 1'b1;
    schedule_write   = 1'b0;
    schedule_address = config_address;
    if (transform_read)
      schedule_address = transform_address;
    else if (decision_request)
      schedule_address = {1'b0, decision_entry};
    else if (fetch_request)
      schedule_address = {1'b0, fetch_entry};
    else if (config_access)
      schedule_write = config_write;
    else
      schedule_access = 1'b0;
  end

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       decision;
    logic [4:0] column;
    logic [4:0] shift;
    logic [4:0] row;
    logic       close;
    logic       partner;
    logic [3:0] position;
    logic       weight;
  } stage_t;

  stage_t issued;
  stage_t stage_issue;
  stage_t stage_read;
  stage_t stage_first;
  stage_t stage_second;
  stage_t stage_check;

  always_comb begin
    issued = '0;
    if (issue) begin
      issued.valid    = 1'b1;
      issued.column   = head_column;
      issued.shift    = head_shift;
      issued.row      = head_row;
      issued.close    = close;
      issued.partner  = partner;
      issued.position = layer_position;
    end else if (decision_ready) begin
      issued.valid    = 1'b1;
      issued.decision = 1'b1;
      issued.column   = schedule_word[4:0];
      issued.shift    = schedule_word[9:5];
      issued.row      = schedule_word[24:20];
      issued.close    = word_end;
      issued.position = {3'd0, !decision_new_layer};
      issued.weight   = schedule_word[11] & ({1'b0, schedule_word[4:0]} < ncols);
    end
  end

  // Column 0 read in cycle 2192 for the first stream word
  assign posterior_read    = issued.valid | (!slot_start & (slot_cycle == COLUMN_ZERO));
  assign posterior_address = {bank, issued.column};

  always_ff @(posedge clk) begin
    if (restart) begin
      stage_issue.valid  <= 1'b0;
      stage_read.valid   <= 1'b0;
      stage_first.valid  <= 1'b0;
      stage_second.valid <= 1'b0;
      stage_check.valid  <= 1'b0;
    end else begin
      stage_issue.valid  <= issued.valid;
      stage_read.valid   <= stage_issue.valid;
      stage_first.valid  <= stage_read.valid;
      stage_second.valid <= stage_first.valid;
      stage_check.valid  <= stage_second.valid;
    end
  end

  // Payload moves with its valid bit and is not reset
  always_ff @(posedge clk) begin
    if (issued.valid)
      stage_issue[$bits(stage_t)-2:0] <= issued[$bits(stage_t)-2:0];
    if (stage_issue.valid)
      stage_read[$bits(stage_t)-2:0] <= stage_issue[$bits(stage_t)-2:0];
    if (stage_read.valid)
      stage_first[$bits(stage_t)-2:0] <= stage_read[$bits(stage_t)-2:0];
    if (stage_first.valid)
      stage_second[$bits(stage_t)-2:0] <= stage_first[$bits(stage_t)-2:0];
    if (stage_second.valid)
      stage_check[$bits(stage_t)-2:0] <= stage_second[$bits(stage_t)-2:0];
  end

  // Prior and zero old message
  logic       prior_issue;
  logic       prior_read;
  logic       prior_first;
  logic       prior_second;
  logic [6:0] prior_word_issue;
  logic [6:0] prior_word_read;
  logic [6:0] prior_word_first;
  logic [6:0] prior_word_second;
  logic       zero_issue;
  logic       zero_read;

  always_ff @(posedge clk) begin
    if (issued.valid) begin
      prior_issue      <= issue & head_use_prior;
      prior_word_issue <= head_prior_value;
      zero_issue       <= !issue | iteration_zero;
    end
    if (stage_issue.valid) begin
      prior_read      <= prior_issue;
      prior_word_read <= prior_word_issue;
      zero_read       <= zero_issue;
    end
    if (stage_read.valid) begin
      prior_first      <= prior_read;
      prior_word_first <= prior_word_read;
    end
    if (stage_first.valid) begin
      prior_second      <= prior_first;
      prior_word_second <= prior_word_first;
    end
  end

  // The message read follows the posterior read by two cycles, so that the
  // old message meets the shifted posterior.
  logic [6:0] entry_issue;
  logic [6:0] entry_read;

  always_ff @(posedge clk) begin
    if (issue)
      entry_issue <= issue_entry;
    if (stage_issue.valid)
      entry_read <= entry_issue;
  end

  // Zero old message in iteration 0 and the hard decision
  assign message_read    = stage_read.valid & !zero_read;
  assign message_zero    = stage_read.valid & zero_read;
  assign message_address = entry_read;

  // Prior in place of the posterior, second shift stage
  assign coarse_shift = stage_first.shift[4:2];
  assign fine_shift   = stage_second.shift[1:0];
  assign prior_fill   = stage_second.valid & prior_second;
  assign prior_value  = {1'b0, prior_word_second};

  assign check_row    = stage_check.row;
  assign fifo_write   = stage_check.valid & !stage_check.decision;
  assign fifo_close   = stage_check.close;

  always_ff @(posedge clk) begin
    if (restart)
      fifo_slot <= 5'd0;
    else if (fifo_write)
      fifo_slot <= (fifo_slot == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_slot + 5'd1;
  end

  // Check-node stage
  logic       node_valid;
  logic       node_decision;
  logic [3:0] node_position;
  logic [4:0] node_column;
  logic [4:0] node_shift;
  logic       node_close;
  logic       node_partner;
  logic       node_weight;

  always_ff @(posedge clk) begin
    if (restart)
      node_valid <= 1'b0;
    else
      node_valid <= stage_check.valid;
  end

  always_ff @(posedge clk)
    if (stage_check.valid) begin
      node_decision <= stage_check.decision;
      node_position <= stage_check.position;
      node_column   <= stage_check.column;
      node_shift    <= stage_check.shift;
      node_close    <= stage_check.close;
      node_partner  <= stage_check.partner;
      node_weight   <= stage_check.weight;
    end

  assign accumulate      = node_valid & !node_decision;
  assign position        = node_position;
  assign fifo_control    = {node_partner, node_shift, node_column};
  assign decision        = node_valid & node_decision;
  assign decision_close  = node_close;
  assign decision_weight = node_weight;

endmodule
