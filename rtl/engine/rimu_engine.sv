// ============================================================================
// rimu_engine.sv : min-sum decoding engine partition
// ============================================================================

module rimu_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_start,
  input  logic        rep_valid,
  input  logic [4:0]  rep_index,
  input  logic [31:0] rep_data,

  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic        cfg_re,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_waddr,
  input  logic [7:0]  bist_raddr,
  input  logic        bist_wdata,
  input  logic        bist_rexp,
  input  logic        bist_clear,

  input  logic        stream_go,
  output logic        res_valid,
  output logic        res_ok,
  output logic [10:0] res_weight,
  output logic [10:0] res_unsat,
  output logic        cand_valid,
  output logic        cand_last,
  output logic [31:0] cand_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  // The memory words hold 32 lanes, so the lane count is fixed
  localparam int LANES      = 32;
  localparam int FIFO_DEPTH = 20;
  localparam int WORD_BITS  = 14;
  localparam int FIFO_WIDTH = LANES * WORD_BITS + 11;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        engine_rst_n;
  logic        slot_start_q;
  logic        rep_valid_q;
  logic [4:0]  rep_index_q;
  logic [31:0] rep_data_q;
  logic        cfg_sel_q;
  logic        cfg_we_q;
  logic        cfg_re_q;
  logic [8:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        bist_mode_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [7:0]  bist_waddr_q;
  logic [7:0]  bist_raddr_q;
  logic        bist_wdata_q;
  logic        bist_rexp_q;
  logic        bist_clear_q;
  logic        stream_go_q;

  always_ff @(posedge clk)
    engine_rst_n <= rst_n;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      slot_start_q <= 1'b0;
      rep_valid_q  <= 1'b0;
      cfg_sel_q    <= 1'b0;
      cfg_we_q     <= 1'b0;
      cfg_re_q     <= 1'b0;
      bist_mode_q  <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_re_q    <= 1'b0;
      bist_clear_q <= 1'b0;
      stream_go_q  <= 1'b0;
    end else begin
      slot_start_q <= slot_start;
      rep_valid_q  <= rep_valid;
      cfg_sel_q    <= cfg_sel;
      cfg_we_q     <= cfg_we;
      cfg_re_q     <= cfg_re;
      bist_mode_q  <= bist_mode;
      bist_we_q    <= bist_we;
      bist_re_q    <= bist_re;
      bist_clear_q <= bist_clear;
      stream_go_q  <= stream_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rep_valid) begin
      rep_index_q <= rep_index;
      rep_data_q  <= rep_data;
    end
    if (cfg_sel) begin
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
    if (bist_mode) begin
      bist_waddr_q <= bist_waddr;
      bist_raddr_q <= bist_raddr;
      bist_wdata_q <= bist_wdata;
      bist_rexp_q  <= bist_rexp;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [5:0]  ncols;
  logic [7:0]  nentries;
  logic [3:0]  alpha;
  logic [3:0]  beta;
  logic [4:0]  keep;
  logic        status_overrun;
  logic        status_error;
  logic        itime_load;
  logic [19:0] itime;
  logic [7:0]  bist_fail;
  logic        config_access;
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] schedule_data;
  logic        read_valid;
  logic [31:0] read_data;

  rimu_engine_config u_config (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .select             (cfg_sel_q),
    .write              (cfg_we_q),
    .read               (cfg_re_q),
    .address            (cfg_addr_q),
    .write_data         (cfg_wdata_q[15:0]),
    .ncols              (ncols),
    .nentries           (nentries),
    .alpha              (alpha),
    .beta               (beta),
    .keep               (keep),
    .status_overrun     (status_overrun),
    .status_error       (status_error),
    .itime_load         (itime_load),
    .itime_value        (itime),
    .bist_fail          (bist_fail),
    .schedule_access    (config_access),
    .schedule_write     (config_write),
    .schedule_address   (config_address),
    .schedule_read_data (schedule_data),
    .read_valid         (read_valid),
    .read_data          (read_data)
  );

  // ==========================================================================
  // Syndrome loader
  // ==========================================================================

  logic        transform_read;
  logic [7:0]  transform_address;
  logic [4:0]  check_row;
  logic [31:0] syndrome_row;

  rimu_engine_loader u_loader (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .slot_start        (slot_start_q),
    .block_valid       (rep_valid_q),
    .block_index       (rep_index_q),
    .block_data        (rep_data_q),
    .transform_read    (transform_read),
    .transform_address (transform_address),
    .transform_word    (schedule_data[10:0]),
    .row               (check_row),
    .syndrome_row      (syndrome_row)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        schedule_access;
  logic        schedule_write;
  logic [7:0]  schedule_address;
  logic        issue_read;
  logic [5:0]  issue_address;
  logic        message_read;
  logic        message_zero;
  logic [6:0]  message_read_address;
  logic [2:0]  forward_coarse;
  logic [1:0]  forward_fine;
  logic        prior_fill;
  logic [7:0]  prior_value;
  logic        fifo_write;
  logic [4:0]  fifo_write_slot;
  logic        accumulate;
  logic [3:0]  position;
  logic        fifo_close;
  logic [10:0] fifo_control;
  logic        decision;
  logic        decision_close;
  logic        decision_weight;
  logic        layer_closed;
  logic        bank;
  logic [11:0] slot_cycle;
  logic        overrun;
  logic        schedule_error;

  rimu_engine_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .slot_start        (slot_start_q),
    .ncols             (ncols),
    .nentries          (nentries),
    .transform_read    (transform_read),
    .transform_address (transform_address),
    .config_access     (config_access),
    .config_write      (config_write),
    .config_address    (config_address),
    .schedule_access   (schedule_access),
    .schedule_write    (schedule_write),
    .schedule_address  (schedule_address),
    .schedule_word     (schedule_data[24:0]),
    .posterior_read    (issue_read),
    .posterior_address (issue_address),
    .message_read      (message_read),
    .message_zero      (message_zero),
    .message_address   (message_read_address),
    .coarse_shift      (forward_coarse),
    .fine_shift        (forward_fine),
    .prior_fill        (prior_fill),
    .prior_value       (prior_value),
    .check_row         (check_row),
    .fifo_write        (fifo_write),
    .fifo_slot         (fifo_write_slot),
    .fifo_close        (fifo_close),
    .accumulate        (accumulate),
    .position          (position),
    .fifo_control      (fifo_control),
    .decision          (decision),
    .decision_close    (decision_close),
    .decision_weight   (decision_weight),
    .layer_closed      (layer_closed),
    .bank              (bank),
    .slot_cycle        (slot_cycle),
    .overrun           (overrun),
    .schedule_error    (schedule_error),
    .status_overrun    (status_overrun),
    .status_error      (status_error),
    .itime_load        (itime_load),
    .itime             (itime)
  );

  // ==========================================================================
  // Write-back control
  // ==========================================================================

  logic [10:0] stored_control;
  logic [19:0] fifo_read_enable;
  logic        copy;
  logic        update;
  logic        damp_partner;
  logic        finish_partner;
  logic        message_write;
  logic [6:0]  message_write_address;
  logic [2:0]  reverse_coarse;
  logic [1:0]  reverse_fine;
  logic        posterior_write;
  logic        posterior_merge;
  logic [5:0]  posterior_write_address;

  rimu_engine_writeback u_writeback (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .slot_start        (slot_start_q),
    .nentries          (nentries),
    .bank              (bank),
    .layer_closed      (layer_closed),
    .fifo_write        (fifo_write),
    .fifo_slot         (fifo_write_slot),
    .fifo_close        (fifo_close),
    .fifo_control      (stored_control),
    .read_enable       (fifo_read_enable),
    .copy              (copy),
    .update            (update),
    .damp_partner      (damp_partner),
    .finish_partner    (finish_partner),
    .message_write     (message_write),
    .message_address   (message_write_address),
    .coarse_shift      (reverse_coarse),
    .fine_shift        (reverse_fine),
    .posterior_write   (posterior_write),
    .posterior_merge   (posterior_merge),
    .posterior_address (posterior_write_address)
  );

  // ==========================================================================
  // Posterior memories and forward shifter
  // ==========================================================================

  // Macro k holds lanes 8k to 8k + 7, eight bits each
  logic                  posterior_read;
  logic [5:0]            posterior_read_address;
  logic                  stream_read;
  logic [5:0]            stream_address;
  logic [3:0][63:0]      posterior_data;
  logic [3:0][63:0]      posterior_written;
  logic [LANES-1:0][7:0] merged;
  logic [3:0]            posterior_fail;

  assign posterior_read         = issue_read | stream_read;
  assign posterior_read_address = stream_read ? stream_address : issue_address;

  rimu_mem_2p #(.DEPTH(64)) u_post_0 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (posterior_read),
    .read_address  (posterior_read_address),
    .read_zero     (1'b0),
    .read_data     (posterior_data[0]),
    .write_enable  (posterior_write),
    .write_address (posterior_write_address),
    .write_data    (merged[7:0]),
    .write_data_q  (posterior_written[0]),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (posterior_fail[0])
  );

  rimu_mem_2p #(.DEPTH(64)) u_post_1 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (posterior_read),
    .read_address  (posterior_read_address),
    .read_zero     (1'b0),
    .read_data     (posterior_data[1]),
    .write_enable  (posterior_write),
    .write_address (posterior_write_address),
    .write_data    (merged[15:8]),
    .write_data_q  (posterior_written[1]),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (posterior_fail[1])
  );

  rimu_mem_2p #(.DEPTH(64)) u_post_2 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (posterior_read),
    .read_address  (posterior_read_address),
    .read_zero     (1'b0),
    .read_data     (posterior_data[2]),
    .write_enable  (posterior_write),
    .write_address (posterior_write_address),
    .write_data    (merged[23:16]),
    .write_data_q  (posterior_written[2]),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (posterior_fail[2])
  );

  rimu_mem_2p #(.DEPTH(64)) u_post_3 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (posterior_read),
    .read_address  (posterior_read_address),
    .read_zero     (1'b0),
    .read_data     (posterior_data[3]),
    .write_enable  (posterior_write),
    .write_address (posterior_write_address),
    .write_data    (merged[31:24]),
    .write_data_q  (posterior_written[3]),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (posterior_fail[3])
  );

  logic [LANES-1:0][7:0] posterior_word;
  logic [LANES-1:0][7:0] posterior_held;
  logic [LANES-1:0][7:0] forward_out;
  logic [LANES-1:0]      posterior_signs;

  assign posterior_word = posterior_data;
  assign posterior_held = posterior_written;

  for (genvar i = 0; i < LANES; i++) begin : g_sign
    assign posterior_signs[i] = posterior_word[i][7];
  end

  rimu_engine_shifter #(.ELEMENTS(LANES), .WIDTH(8), .REVERSE(1'b0)) u_forward (
    .clk           (clk),
    .coarse_shift  (forward_coarse),
    .data_in       (posterior_word),
    .fine_shift    (forward_fine),
    .fill          (prior_fill),
    .fill_value    (prior_value),
    .data_out      (forward_out)
  );

  // ==========================================================================
  // Message memories
  // ==========================================================================

  // Lane i holds bits 6i to 6i + 5 of the 192-bit word across the three
  logic [2:0][63:0]      message_data;
  logic [LANES-1:0][5:0] new_message;
  logic [2:0][63:0]      message_update;
  logic [LANES-1:0][5:0] old_message;
  logic [2:0]            message_fail;

  assign message_update = new_message;
  assign old_message    = message_data;

  // The message write register is not read back
  /* verilator lint_off PINCONNECTEMPTY */
  rimu_mem_2p #(.DEPTH(128), .ZERO_READS(1'b1)) u_msg_0 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (message_read),
    .read_address  (message_read_address),
    .read_zero     (message_zero),
    .read_data     (message_data[0]),
    .write_enable  (message_write),
    .write_address (message_write_address),
    .write_data    (message_update[0]),
    .write_data_q  (),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (message_fail[0])
  );

  rimu_mem_2p #(.DEPTH(128), .ZERO_READS(1'b1)) u_msg_1 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (message_read),
    .read_address  (message_read_address),
    .read_zero     (message_zero),
    .read_data     (message_data[1]),
    .write_enable  (message_write),
    .write_address (message_write_address),
    .write_data    (message_update[1]),
    .write_data_q  (),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (message_fail[1])
  );

  rimu_mem_2p #(.DEPTH(128), .ZERO_READS(1'b1)) u_msg_2 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .read_enable   (message_read),
    .read_address  (message_read_address),
    .read_zero     (message_zero),
    .read_data     (message_data[2]),
    .write_enable  (message_write),
    .write_address (message_write_address),
    .write_data    (message_update[2]),
    .write_data_q  (),
    .bist_mode     (bist_mode_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_waddr    (bist_waddr_q),
    .bist_raddr    (bist_raddr_q),
    .bist_wdata    (bist_wdata_q),
    .bist_rexp     (bist_rexp_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (message_fail[2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Schedule memory
  // ==========================================================================

  logic schedule_fail;

  rimu_mem_1p u_sched (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .access     (schedule_access),
    .write      (schedule_write),
    .address    (schedule_address),
    .write_data (cfg_wdata_q),
    .read_data  (schedule_data),
    .bist_mode  (bist_mode_q),
    .bist_we    (bist_we_q),
    .bist_re    (bist_re_q),
    .bist_waddr (bist_waddr_q),
    .bist_raddr (bist_raddr_q),
    .bist_wdata (bist_wdata_q),
    .bist_rexp  (bist_rexp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (schedule_fail)
  );

  assign bist_fail = {schedule_fail, message_fail, posterior_fail};

  // ==========================================================================
  // Check-node lanes and message FIFO
  // ==========================================================================

  // Each group of eight lanes takes its own copy of the NORM fields, which
  // cuts their fan-out. The copies follow the register a cycle later, and
  // NORM only changes between windows.
  logic [3:0][3:0] group_alpha;
  logic [3:0][3:0] group_beta;
  logic [3:0][4:0] group_keep;

  always_ff @(posedge clk) begin
    group_alpha <= {4{alpha}};
    group_beta  <= {4{beta}};
    group_keep  <= {4{keep}};
  end

  logic [LANES-1:0][WORD_BITS-1:0] check_word;
  logic [LANES-1:0][WORD_BITS-1:0] stored_word;
  logic [LANES-1:0]                check_signs;
  logic [LANES-1:0][7:0]           lane_posterior;
  logic [FIFO_WIDTH-1:0]           fifo_read_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rimu_engine_lane u_lane (
      .clk             (clk),
      .posterior       (forward_out[i]),
      .old_message     (old_message[i]),
      .check_word      (check_word[i]),
      .accumulate      (accumulate),
      .position        (position),
      .syndrome        (syndrome_row[i]),
      .copy            (copy),
      .alpha           (group_alpha[i/8]),
      .update          (update),
      .stored_word     (stored_word[i]),
      .damp_partner    (damp_partner),
      .beta            (group_beta[i/8]),
      .keep            (group_keep[i/8]),
      .new_message     (new_message[i]),
      .finish_partner  (finish_partner),
      .posterior_out   (lane_posterior[i])
    );

    assign check_signs[i] = check_word[i][WORD_BITS-1];
  end

  rimu_engine_fifo #(.DEPTH(FIFO_DEPTH), .WIDTH(FIFO_WIDTH)) u_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_slot   (fifo_write_slot),
    .write_data   ({fifo_control, check_word}),
    .read_select  (fifo_read_enable),
    .read_data    (fifo_read_data)
  );

  assign {stored_control, stored_word} = fifo_read_data;

  // ==========================================================================
  // Reverse shifter and REPEAT merge
  // ==========================================================================

  logic [LANES-1:0][7:0] reverse_out;

  rimu_engine_shifter #(.ELEMENTS(LANES), .WIDTH(8), .REVERSE(1'b1)) u_reverse (
    .clk           (clk),
    .coarse_shift  (reverse_coarse),
    .data_in       (lane_posterior),
    .fine_shift    (reverse_fine),
    .fill          (1'b0),
    .fill_value    (8'd0),
    .data_out      (reverse_out)
  );

  // A REPEAT partner adds its message change, now in column order, to the
  // posterior that the first entry of the pair left in the write register
  for (genvar i = 0; i < LANES; i++) begin : g_merge
    logic signed [8:0] sum;

    assign sum = $signed({posterior_held[i][7], posterior_held[i]})
               + $signed({reverse_out[i][7], reverse_out[i]});

    always_comb begin
      if (!posterior_merge)
        merged[i] = reverse_out[i];
      else if (sum > 9'sd127)
        merged[i] = 8'd127;
      else if (sum < -9'sd127)
        merged[i] = 8'h81;
      else
        merged[i] = sum[7:0];
    end
  end

  // ==========================================================================
  // Hard decision and stream
  // ==========================================================================

  logic        result_valid;
  logic        result_ok;
  logic [10:0] result_weight;
  logic [10:0] result_unsat;
  logic        stream_valid;
  logic        stream_last;
  logic [31:0] stream_word;

  rimu_engine_decision u_decision (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .slot_start      (slot_start_q),
    .slot_cycle      (slot_cycle),
    .ncols           (ncols),
    .bank            (bank),
    .decision        (decision),
    .decision_first  (position == 4'd0),
    .decision_close  (decision_close),
    .decision_weight (decision_weight),
    .decision_signs  (check_signs),
    .syndrome_row    (syndrome_row),
    .overrun         (overrun),
    .schedule_error  (schedule_error),
    .result_valid    (result_valid),
    .result_ok       (result_ok),
    .result_weight   (result_weight),
    .result_unsat    (result_unsat),
    .stream_go       (stream_go_q),
    .stream_read     (stream_read),
    .stream_address  (stream_address),
    .posterior_signs (posterior_signs),
    .stream_valid    (stream_valid),
    .stream_last     (stream_last),
    .stream_word     (stream_word)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      res_valid  <= 1'b0;
      res_ok     <= 1'b0;
      res_weight <= 11'd0;
      res_unsat  <= 11'd0;
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
      cand_data  <= 32'd0;
    end else begin
      res_valid  <= result_valid;
      res_ok     <= result_ok;
      res_weight <= result_weight;
      res_unsat  <= result_unsat;
      cand_valid <= stream_valid | read_valid;
      cand_last  <= stream_last;
      cand_data  <= stream_word | read_data;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 3'b000;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A FIFO slot written in cycle X held an entry that was read by X - 2.
  // Counted that way, at most DMAX + 3 = 19 of the 20 slots are held.
  logic [5:0] fifo_held;

  always_ff @(posedge clk) begin
    if (!engine_rst_n | slot_start_q)
      fifo_held <= 6'd0;
    else
      fifo_held <= fifo_held + 6'(fifo_write) - 6'(update);
  end

  // The checks start once the engine has been in reset. The top's reset
  // pipeline is unknown for the first clk edges, and an unknown disable
  // condition would not hold them off.
  bit   reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk)
    if (!engine_rst_n)
      reset_seen <= 1'b1;

  assign checking = reset_seen & rst_n & engine_rst_n;

  assert property (@(posedge clk) disable iff (!checking)
                   !fifo_write || (fifo_held + 6'd1 <= 6'd19));

  // B[L] - (t_last - 1) stays within 22 for layers of at most 16 entries
  assert property (@(posedge clk) disable iff (!checking)
                   !u_sequencer.layer_closed || (u_sequencer.start_gap <= 6'd22));

  // CODE and NORM change only between windows, after the result of the
  // last one, so their fan-out into the decode may take two cycles
  assert property (@(posedge clk) disable iff (!checking)
                   !(cfg_sel_q & cfg_we_q & cfg_addr_q[8] & (cfg_addr_q[7:1] == 7'd0))
                   || (slot_cycle > 12'd2192));

  // The fetch queue never holds more than three words
  assert property (@(posedge clk) disable iff (!checking)
                   !u_sequencer.queue_push || (u_sequencer.push_slot != 2'd3));

endmodule
