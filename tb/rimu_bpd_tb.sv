// ==========================================================================
// rimu_bpd_tb.sv : self-checking top-level testbench of rimu_bpd
// ==========================================================================

`timescale 1ns/1ps

module rimu_bpd_tb;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_WINDOW  = 16'h0002;
  localparam logic [15:0] REG_STATUS  = 16'h0003;
  localparam logic [15:0] REG_WINDOWS = 16'h0004;

  localparam logic [8:0] LOCAL_CODE    = 9'h100;
  localparam logic [8:0] LOCAL_NORM    = 9'h101;
  localparam logic [8:0] LOCAL_ESTATUS = 9'h102;
  localparam logic [8:0] LOCAL_ECLEAR  = 9'h103;
  localparam logic [8:0] LOCAL_ITIME   = 9'h104;

  localparam logic [31:0] ID_VALUE     = 32'h52494D55;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0D5A3F;
  localparam logic [31:0] REFUSED_READ = 32'hDEADDEAD;

  localparam logic [31:0] ENABLE     = 32'h001;
  localparam logic [31:0] CONFIGURED = 32'h002;
  localparam logic [31:0] CLEAR      = 32'h100;

  localparam int ST_IDLE           = 0;
  localparam int ST_BIST_BUSY      = 1;
  localparam int ST_FRAME_ERR      = 2;
  localparam int ST_CFG_REFUSED    = 3;
  localparam int ST_RING_LOST      = 4;
  localparam int ST_ENABLE_REFUSED = 5;
  localparam int ST_BIST_REFUSED   = 6;

  localparam logic [3:0] IR_IDCODE     = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_PROG = 4'h3;
  localparam logic [3:0] IR_STATUS     = 4'h4;
  localparam logic [3:0] IR_SCAN_SETUP = 4'h5;
  localparam logic [3:0] IR_BYPASS     = 4'hF;

  // March operations, {data, write}
  localparam logic [1:0] W0 = 2'b01;
  localparam logic [1:0] W1 = 2'b11;
  localparam logic [1:0] R0 = 2'b00;
  localparam logic [1:0] R1 = 2'b10;

  localparam int SLOT_CYCLES      = 2200;
  localparam int LATENCY_LIMIT    = 2300;
  localparam int MBIST_LIMIT      = 6000;
  localparam int MARCH_C_OPS      = 10 * 256;
  localparam int ITERATION_LIMIT  = 160;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period_ns  = 0.909;
  real ring_period_ns = 10.0;
  real tck_period_ns  = 40.0;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic tck        = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n     = 1'b0;

  longint cycle      = 0;

  logic        syn_valid;
  logic        syn_ready;
  logic [63:0] syn_data;
  logic        syn_last;
  logic        corr_valid;
  logic [31:0] corr_data;
  logic        corr_last;
  logic        corr_ok;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [23:0] scan_out;
  logic        test_mode = 1'b0;

  rimu_bpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .syn_last       (syn_last),
    .corr_valid     (corr_valid),
    .corr_data      (corr_data),
    .corr_last      (corr_last),
    .corr_ok        (corr_ok),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (24'h0),
    .scan_out       (scan_out)
  );

  syndrome_driver u_syndrome (
    .clk       (clk),
    .cycle     (cycle),
    .syn_valid (syn_valid),
    .syn_data  (syn_data),
    .syn_last  (syn_last),
    .syn_ready (syn_ready)
  );

  correction_monitor u_corrections (
    .clk        (clk),
    .cycle      (cycle),
    .corr_valid (corr_valid),
    .corr_data  (corr_data),
    .corr_last  (corr_last),
    .corr_ok    (corr_ok)
  );

  ring_frame_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "workload";
  string       case_root = "tests/cases/";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int          errors = 0;
  longint      watchdog_cycles = 150000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Own generator, so that a run repeats whatever seeds the simulator uses
  function automatic int unsigned random_below(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? 0 : random_state % range;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Ring and test clocks in clk half periods, or 0 for a free-running clock
  // of its own period
  int ring_halves = 0;
  int tck_halves  = 0;

  // Set to stop tck: it falls once more if it is high and then stays low,
  // as IEEE 1149.1 allows in Run-Test/Idle
  bit tck_stopped = 1'b0;

  // Fast ring and test clocks save time where the check does not rest on
  // their rate. Every run keeps the core clock given by the sign-off command.
  // Where the ring and TAP are only the way in, their edges fall on clk
  // edges, because every time step costs the simulator about a sixth of a
  // clk cycle whatever changes in it. The reset runs keep them free-running.
  function automatic void choose_periods();
    case (test_name)
      "reset_all", "test_mode": begin
        ring_period_ns = 10.0;
        tck_period_ns  = 40.0;
      end
      "reset_sweep", "read_cut": begin
        ring_period_ns = 1.0;
        tck_period_ns  = 5.0;
      end
      "mbist": begin
        ring_halves = 1;
        tck_halves  = 2;
      end
      default: begin
        ring_halves = 1;
        tck_halves  = 6;
      end
    endcase
  endfunction

  initial begin
    real    given;
    longint limit;

    if ($value$plusargs("test=%s", test_name))
      note($sformatf("test %s", test_name));
    test_mode = (test_name == "test_mode");
    if ($value$plusargs("seed=%d", seed))
      note($sformatf("seed %0d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0003);
    if (random_state == 0)
      random_state = 1;
    choose_periods();
    if ($value$plusargs("period_ns=%f", given))
      clk_period_ns = given;
    if ($value$plusargs("ring_ns=%f", given)) begin
      ring_period_ns = given;
      ring_halves    = 0;
    end
    if ($value$plusargs("tck_ns=%f", given)) begin
      tck_period_ns = given;
      tck_halves    = 0;
    end
    if (ring_halves != 0)
      ring_period_ns = clk_period_ns * ring_halves;
    if (tck_halves != 0)
      tck_period_ns = clk_period_ns * tck_halves;
    if ($value$plusargs("cases=%s", case_root))
      note($sformatf("cases read from %s", case_root));
    if ($value$plusargs("watchdog_cycles=%d", limit))
      watchdog_cycles = limit;
    note($sformatf("periods clk %0.3f ns, ring_clk %0.3f ns, tck %0.3f ns", clk_period_ns, ring_period_ns, tck_period_ns));

    fork
      begin
        longint halves;

        halves = 0;
        forever begin
          #(clk_period_ns / 2.0);
          clk = ~clk;
          halves++;
          if (ring_halves != 0 && halves % ring_halves == 0)
            ring_clk = ~ring_clk;
          if (tck_halves != 0 && halves % tck_halves == 0 && (tck || !tck_stopped))
            tck = ~tck;
        end
      end
      if (ring_halves == 0) begin
        #(ring_period_ns * 0.37);
        forever begin
          #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
        end
      end
      if (tck_halves == 0) begin
        #(tck_period_ns * 0.61);
        forever begin
          #(tck_period_ns / 2.0);
          if (tck || !tck_stopped)
            tck = ~tck;
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    wait (cycle > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  localparam int CONFIG_MAX = 2065;

  string       case_name = "";
  logic [31:0] meta [7];
  logic [47:0] config_lines [CONFIG_MAX];
  logic [63:0] window_words [128];
  logic [31:0] expect_lines [328];
  logic [31:0] timing_lines [8];

  int case_windows  = 0;
  int case_length   = 16;
  int case_writes   = 0;
  int case_ncols    = 32;
  int overrun_mask  = 0;

  // Engine memory and register contents that the bench has written and
  // can still trust
  logic [31:0] known [8][512];
  bit          known_valid [8][512];

  task automatic load_case(input string name);
    string folder;

    folder = {case_root, name, "/"};
    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    foreach (timing_lines[i]) timing_lines[i] = 32'hFFFF_FFFF;
    foreach (config_lines[i]) config_lines[i] = 48'h0;
    foreach (window_words[i]) window_words[i] = 64'h0;
    foreach (expect_lines[i]) expect_lines[i] = 32'h0;
    $readmemh({folder, "meta.memh"}, meta);
    case_windows = meta[0];
    case_length  = meta[1];
    case_writes  = meta[2];
    case_ncols   = meta[5];
    overrun_mask = meta[6];
    if (case_windows < 1 || case_windows > 8 || case_length < 1 || case_length > 16
        || case_writes != CONFIG_MAX || case_ncols < 1 || case_ncols > 32) begin
      fail($sformatf("case %s: meta.memh missing or out of range", name));
      finish_run();
    end
    $readmemh({folder, "config.memh"}, config_lines);
    $readmemh({folder, "windows.memh"}, window_words);
    $readmemh({folder, "expect.memh"}, expect_lines);
    $readmemh({folder, "timing.memh"}, timing_lines);
    if (config_lines[0][47:32] != REG_WINDOW || timing_lines[7] == 32'hFFFF_FFFF)
      fail($sformatf("case %s: config.memh or timing.memh missing or malformed", name));
    case_name = name;
    note($sformatf("case %s: %0d windows of %0d words, NCOLS %0d, overrun mask %02h",
                   name, case_windows, case_length, case_ncols, overrun_mask));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit ready_forbidden = 1'b0;

  // Expected sticky STATUS bits; FRAME_ERR is tracked by the syndrome driver
  bit expect_cfg_refused    = 1'b0;
  bit expect_enable_refused = 1'b0;
  bit expect_bist_refused   = 1'b0;
  bit ring_lost_allowed     = 1'b0;
  longint windows_since_reset = 0;

  always @(negedge clk) begin
    if (ready_forbidden && syn_ready)
      fail("syn_ready high while it must be low");
    if (rst_n == 1'b0 && syn_ready)
      fail("syn_ready high with rst_n low");
  end

  // The reset is asserted just after a rising edge of its clock, so that the
  // bench's own half-cycle predictions stay true.
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.2);
    drop_core_reset();
  endtask

  // The pin falls at once, for a caller that has placed it in the clk cycle
  task automatic drop_core_reset();
    rst_n = 1'b0;
    ready_forbidden = 1'b1;
    u_syndrome.core_reset();
    u_corrections.cut();
    u_syndrome.accepted.delete();
    u_syndrome.previous_accept = -1;
    windows_since_reset = 0;
    #(clk_period_ns * 0.05);
    if (syn_ready)
      fail("syn_ready still high just after rst_n fell");
    @(posedge clk);
    #(clk_period_ns * 0.1);
    u_corrections.quiet = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    u_corrections.quiet = 1'b0;
    ready_forbidden = 1'b0;
    expect_cfg_refused    = 1'b0;
    expect_enable_refused = 1'b0;
    expect_bist_refused   = 1'b0;
    u_syndrome.frame_error = 1'b0;
    for (int e = 0; e < 8; e++) begin
      for (int a = 256; a < 512; a++)
        known_valid[e][a] = 1'b0;
    end
  endtask

  // Waits until both counts of rising edges have passed in reset
  task automatic hold_reset(input int clk_edges, input int ring_edges, input int tck_edges);
    fork
      repeat (clk_edges) @(posedge clk);
      repeat (ring_edges) @(posedge ring_clk);
      repeat (tck_edges) @(posedge tck);
    join
  endtask

  // rst_n alone at its minimum length: 64 clk and 4 ring_clk cycles
  task automatic core_reset_pulse(input int clk_edges, input int ring_edges);
    assert_core_reset();
    hold_reset(clk_edges - 1, ring_edges, 0);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse(input int ring_edges, input int clk_edges);
    @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b0;
    hold_reset(clk_edges, ring_edges, 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // The reset ends on the second ring_clk edge after the pin rises
    repeat (2) @(posedge ring_clk);
  endtask

  // trst_n rises just after a rising edge of tck. The reset ends on the
  // second tck edge after that, and the next edge is the first tck cycle
  // after the reset.
  task automatic tap_reset_pulse(input int tck_edges);
    @(posedge tck);
    #(tck_period_ns * 0.1);
    trst_n = 1'b0;
    u_tap.abort = 1'b1;
    hold_reset(0, 0, tck_edges);
    #(tck_period_ns * 0.1);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    #(tck_period_ns * 0.1);
    u_tap.abort = 1'b0;
  endtask

  task automatic power_on();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    ready_forbidden = 1'b1;
    u_corrections.quiet = 1'b1;
    @(posedge clk);
    u_corrections.armed = 1'b1;
    hold_reset(64, 4, 2);
    hold_reset(8, 0, 0);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
      end
      begin
        @(posedge tck);
        #(tck_period_ns * 0.1);
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
      end
    join
    release_core_reset();
    u_ring.check_enable = 1'b1;
    for (int e = 0; e < 8; e++) begin
      for (int a = 0; a < 512; a++)
        known_valid[e][a] = 1'b0;
    end
    u_tap.leave_reset();
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  function automatic logic [15:0] engine_address(input int engine, input logic [8:0] local_address);
    return 16'h1000 + 16'(engine) * 16'h0200 + 16'(local_address);
  endfunction

  function automatic logic [15:0] broadcast_address(input logic [8:0] local_address);
    return 16'h3000 + 16'(local_address);
  endfunction

  task automatic read_status(output logic [31:0] status);
    u_ring.read(REG_STATUS, status);
  endtask

  // Compares the sticky bits with the bench's own record
  task automatic check_sticky(input string where);
    logic [31:0] status;
    bit          lost;

    read_status(status);
    lost = status[ST_RING_LOST];
    if (status[ST_FRAME_ERR] != u_syndrome.frame_error)
      fail($sformatf("%s: STATUS.FRAME_ERR %0b, expected %0b", where, status[ST_FRAME_ERR], u_syndrome.frame_error));
    if (status[ST_CFG_REFUSED] != expect_cfg_refused)
      fail($sformatf("%s: STATUS.CFG_REFUSED %0b, expected %0b", where, status[ST_CFG_REFUSED], expect_cfg_refused));
    if (status[ST_ENABLE_REFUSED] != expect_enable_refused)
      fail($sformatf("%s: STATUS.ENABLE_REFUSED %0b, expected %0b", where, status[ST_ENABLE_REFUSED], expect_enable_refused));
    if (status[ST_BIST_REFUSED] != expect_bist_refused)
      fail($sformatf("%s: STATUS.BIST_REFUSED %0b, expected %0b", where, status[ST_BIST_REFUSED], expect_bist_refused));
    if (lost && !ring_lost_allowed)
      fail($sformatf("%s: STATUS.RING_LOST set with no request cut by a reset", where));
    if (status[31:7] != 0)
      fail($sformatf("%s: STATUS reserved bits %08h", where, status));
  endtask

  task automatic clear_sticky(input logic [31:0] control);
    u_ring.write(REG_CONTROL, control | CLEAR);
    expect_cfg_refused    = 1'b0;
    expect_enable_refused = 1'b0;
    expect_bist_refused   = 1'b0;
    u_syndrome.frame_error = 1'b0;
    ring_lost_allowed     = 1'b0;
  endtask

  task automatic enable_decoding();
    u_ring.write(REG_CONTROL, CONFIGURED);
    u_ring.write(REG_CONTROL, CONFIGURED | ENABLE);
    u_ring.expect_read(REG_CONTROL, CONFIGURED | ENABLE, 32'h103, "CONTROL after enable");
  endtask

  // Clears ENABLE and waits for the block to report idle. Every accepted
  // window must have sent its corrections by then.
  task automatic disable_decoding();
    logic [31:0] status;

    u_ring.write(REG_CONTROL, CONFIGURED);
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[ST_IDLE]) begin
        if (u_syndrome.accepted.size() != 0)
          fail($sformatf("STATUS.IDLE set with %0d accepted windows still to send corrections", u_syndrome.accepted.size()));
        return;
      end
    end
    fail("STATUS.IDLE not set after ENABLE was cleared");
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [31:0] wanted [8][512];
  bit          wanted_valid [8][512];

  // Set when every engine has the same configuration, so that every
  // engine's words are the winner's
  bit uniform_case = 1'b0;

  // Writes the case's configuration. A word that all engines need with the
  // same value goes out once at the broadcast address, and a word already
  // written with its value since the last BIST is left alone.
  task automatic configure_case(input bit registers_only);
    int          written;
    logic [15:0] address;
    logic [31:0] data;
    int          engine;
    logic [8:0]  local_address;

    written = 0;
    foreach (wanted_valid[e, a]) wanted_valid[e][a] = 1'b0;
    for (int line = 0; line < case_writes; line++) begin
      address = config_lines[line][47:32];
      data    = config_lines[line][31:0];
      if (address == REG_WINDOW) begin
        u_ring.write(REG_WINDOW, data);
        u_syndrome.length = data[4:0];
        written++;
      end else if (address >= 16'h1000 && address < 16'h2000) begin
        engine        = (address - 16'h1000) >> 9;
        local_address = address[8:0];
        wanted[engine][local_address]       = data;
        wanted_valid[engine][local_address] = 1'b1;
      end else begin
        fail($sformatf("case %s: config line %0d has address %04h", case_name, line, address));
      end
    end

    uniform_case = 1'b1;
    for (int e = 1; e < 8; e++) begin
      for (int a = 0; a < 512; a++) begin
        if (wanted_valid[e][a] != wanted_valid[0][a] || (wanted_valid[e][a] && wanted[e][a] != wanted[0][a]))
          uniform_case = 1'b0;
      end
    end

    // Schedule entries past NENTRIES and transform words of blocks past the
    // window are never used, so they are left as they are
    for (int e = 0; e < 8; e++) begin
      for (int a = 0; a < 256; a++) begin
        if (a < 128 && a >= int'(wanted[e][LOCAL_CODE][15:8]))
          wanted_valid[e][a] = 1'b0;
        if (a >= 128 && (a - 128) / 4 >= 2 * int'(u_syndrome.length))
          wanted_valid[e][a] = 1'b0;
      end
    end

    for (int a = 0; a < 512; a++) begin
      logic [31:0] common;
      int          best;
      int          individual;
      int          used;
      int          matching;

      if (registers_only && a < 256)
        continue;
      individual = 0;
      used       = 0;
      best       = 0;
      common     = 32'h0;
      for (int e = 0; e < 8; e++) begin
        if (!wanted_valid[e][a])
          continue;
        used++;
        if (!known_valid[e][a] || known[e][a] != wanted[e][a])
          individual++;
        matching = 0;
        for (int f = 0; f < 8; f++)
          matching += (wanted_valid[f][a] && wanted[f][a] == wanted[e][a]) ? 1 : 0;
        if (matching > best) begin
          best   = matching;
          common = wanted[e][a];
        end
      end
      if (individual == 0)
        continue;
      if (1 + used - best < individual) begin
        u_ring.write(broadcast_address(a[8:0]), common);
        written++;
        for (int e = 0; e < 8; e++) begin
          known[e][a]       = common;
          known_valid[e][a] = 1'b1;
        end
      end
      for (int e = 0; e < 8; e++) begin
        if (wanted_valid[e][a] && (!known_valid[e][a] || known[e][a] != wanted[e][a])) begin
          u_ring.write(engine_address(e, a[8:0]), wanted[e][a]);
          written++;
          known[e][a]       = wanted[e][a];
          known_valid[e][a] = 1'b1;
        end
      end
    end
    note($sformatf("case %s configured with %0d ring writes", case_name, written));
    check_sticky("after configuration");
  endtask

  // Invalidates what a BIST run overwrote
  function automatic void forget_memories();
    foreach (known_valid[e, a]) known_valid[e][a] = 1'b0;
  endfunction

  // ==========================================================================
  // Windows and the scoreboard
  // ==========================================================================

  longint decode_latency = -1;
  longint latency_max    = 0;
  int     streams_checked = 0;
  int     words_checked   = 0;

  // Engine whose candidate is made to win, or -1
  int forced_engine = -1;
  int own_checked   = 0;

  // Set while every engine overruns, which leaves the words undefined
  bit all_overrun = 1'b0;

  function automatic logic [31:0] rotate(input logic [31:0] value, input logic [4:0] amount);
    return (value >> amount) | (value << (6'd32 - 6'(amount)));
  endfunction

  function automatic int ones(input logic [31:0] value);
    int count;

    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // The weight and the unsatisfied checks of one engine's correction, from
  // its own schedule and syndrome transform, against the case's engine line
  function automatic void check_own_result(input int engine, input int tag, input logic [31:0] correction [32]);
    logic [31:0] line;
    logic [31:0] syndrome [32];
    logic [31:0] residual;
    logic [31:0] block;
    logic [31:0] word;
    int          entries;
    int          columns;
    int          weight;
    int          unsat;
    bit          layer_open;

    line    = expect_lines[41 * tag + 33 + engine];
    entries = wanted[engine][LOCAL_CODE][15:8];
    columns = wanted[engine][LOCAL_CODE][5:0];
    if (line[30])
      return;

    foreach (syndrome[r]) syndrome[r] = 32'h0;
    for (int m = 0; m < 2 * case_length; m++) begin
      block = window_words[16 * tag + m / 2][32 * (m % 2) +: 32];
      for (int j = 0; j < 4; j++) begin
        word = wanted[engine][128 + 4 * m + j];
        if (word[10])
          syndrome[word[4:0]] ^= rotate(block, word[9:5]);
      end
    end

    weight     = 0;
    unsat      = 0;
    layer_open = 1'b0;
    residual   = 32'h0;
    for (int k = 0; k < entries; k++) begin
      word = wanted[engine][k];
      if (int'(word[4:0]) >= columns) begin
        fail($sformatf("case %s engine %0d entry %0d: column %0d at or beyond NCOLS, so its result cannot be read from the corrections",
                       case_name, engine, k, word[4:0]));
        return;
      end
      if (!layer_open)
        residual = syndrome[word[24:20]];
      layer_open = 1'b1;
      residual ^= rotate(correction[word[4:0]], word[9:5]);
      if (word[11])
        weight += ones(correction[word[4:0]]);
      if (word[10]) begin
        unsat += ones(residual);
        layer_open = 1'b0;
      end
    end

    if (weight != int'(line[26:16]) || unsat != int'(line[10:0]))
      fail($sformatf("case %s window %0d engine %0d alone: weight %0d and unsat %0d, model %0d and %0d",
                     case_name, tag, engine, weight, unsat, line[26:16], line[10:0]));
    own_checked++;
  endfunction

  // Every completed correction stream is matched, in order, with the oldest
  // accepted window that has not sent its corrections.
  always @(negedge clk) begin
    while (u_corrections.stream_info.size() != 0) begin
      logic [64:0] info;
      logic [95:0] window;
      logic [31:0] received [32];
      int          tag;
      longint      latency;
      logic        expected_ok;
      bit          compare_words;

      info = u_corrections.stream_info.pop_front();
      for (int c = 0; c < 32; c++)
        received[c] = u_corrections.stream_words.pop_front();
      if (u_syndrome.accepted.size() == 0) begin
        fail($sformatf("correction stream ending in cycle %0d with no accepted window", info[63:0]));
        continue;
      end
      window  = u_syndrome.accepted.pop_front();
      tag     = window[95:64];
      latency = longint'(info[63:0]) - longint'(window[63:0]);
      if (decode_latency < 0) begin
        decode_latency = latency;
        note($sformatf("decode latency %0d cycles", latency));
      end else if (latency != decode_latency) begin
        fail($sformatf("window %0d: decode latency %0d cycles, earlier windows %0d", tag, latency, decode_latency));
      end
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("window %0d: decode latency %0d cycles over %0d", tag, latency, LATENCY_LIMIT));
      if (tag < 0 || tag >= case_windows) begin
        fail($sformatf("a window that must be discarded (tag %0d) was decoded", tag));
        continue;
      end
      expected_ok = expect_lines[41 * tag + 32][0];
      if (forced_engine >= 0)
        expected_ok = expect_lines[41 * tag + 33 + forced_engine][31];
      compare_words = (forced_engine < 0) || uniform_case || (int'(expect_lines[41 * tag + 32][6:4]) == forced_engine);
      if (all_overrun) begin
        expected_ok   = 1'b0;
        compare_words = 1'b0;
      end
      if (info[64] != expected_ok)
        fail($sformatf("case %s window %0d: corr_ok %0b, expected %0b", case_name, tag, info[64], expected_ok));
      for (int c = 0; c < 32; c++) begin
        if (compare_words && received[c] !== expect_lines[41 * tag + c])
          fail($sformatf("case %s window %0d word %0d: corr_data %08h, expected %08h",
                         case_name, tag, c, received[c], expect_lines[41 * tag + c]));
        if (c >= case_ncols && received[c] != 0)
          fail($sformatf("case %s window %0d word %0d beyond NCOLS %0d is %08h", case_name, tag, c, case_ncols, received[c]));
        words_checked++;
      end
      if (forced_engine >= 0)
        check_own_result(forced_engine, tag, received);
      streams_checked++;
      windows_since_reset++;
    end
  end

  // Sends window tag of the case. last_at is the word that carries syn_last;
  // a value past LENGTH - 1 sends a late window with extra words.
  task automatic send_window(input int tag, input int gap_max, input int last_at);
    logic [63:0] data;

    for (int k = 0; k <= last_at; k++) begin
      data = (k < 16) ? window_words[16 * tag + k] : {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
      u_syndrome.send_word(data, k == last_at, random_below(gap_max + 1), tag);
    end
    u_syndrome.wait_sent();
  endtask

  // One word with syn_last, discarded after any reset and early otherwise
  task automatic send_resync();
    u_syndrome.send_word({random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)}, 1'b1, 0, -1);
    u_syndrome.wait_sent();
  endtask

  // Waits until every accepted window has sent its corrections
  task automatic wait_corrections();
    longint start;

    start = cycle;
    while (u_syndrome.accepted.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 3 * SLOT_CYCLES) begin
        fail($sformatf("%0d accepted windows sent no corrections", u_syndrome.accepted.size()));
        u_syndrome.accepted.delete();
        return;
      end
    end
  endtask

  // ITIME, ESTATUS and WINDOWS after the case's windows, in idle
  task automatic check_engines(input bit compare_timing, inout int iteration_max);
    logic [31:0] value;

    for (int e = 0; e < 8; e++) begin
      u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
      if (value[0] != overrun_mask[e])
        fail($sformatf("case %s engine %0d: ESTATUS.OVERRUN %0b, expected %0b", case_name, e, value[0], overrun_mask[e]));
      if (value[1])
        fail($sformatf("case %s engine %0d: ESTATUS.CFG_ERR set", case_name, e));
      if (value[15:8] != 0)
        fail($sformatf("case %s engine %0d: ESTATUS.BIST_FAIL %02h without a BIST run", case_name, e, value[15:8]));
      if (!compare_timing)
        continue;
      u_ring.read(engine_address(e, LOCAL_ITIME), value);
      if (timing_lines[e][31]) begin
        if (value[19:0] != 20'hFFFFF)
          fail($sformatf("case %s engine %0d overruns: ITIME %05h, expected FFFFF", case_name, e, value[19:0]));
      end else begin
        if (value[19:0] != timing_lines[e][19:0])
          fail($sformatf("case %s engine %0d: ITIME %05h, model %05h", case_name, e, value[19:0], timing_lines[e][19:0]));
        if (int'(value[7:0]) > iteration_max)
          iteration_max = value[7:0];
      end
    end
    u_ring.read(REG_WINDOWS, value);
    if (value != 32'(windows_since_reset))
      fail($sformatf("WINDOWS %0d, bench counted %0d decoded windows since reset", value, windows_since_reset));
  endtask

  task automatic clear_overrun();
    logic [31:0] value;

    for (int e = 0; e < 8; e++) begin
      if (overrun_mask[e]) begin
        u_ring.write(engine_address(e, LOCAL_ECLEAR), 32'h1);
        u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
        if (value[1:0] != 0)
          fail($sformatf("engine %0d: ESTATUS %08h after ECLEAR", e, value));
      end
    end
  endtask

  // ==========================================================================
  // One engine alone
  // ==========================================================================

  localparam logic [31:0] REPEAT_BIT = 32'h0000_1000;

  // An entry whose REPEAT bit breaks the schedule rules: it follows an entry
  // of another column in the same layer
  function automatic int rule_breaker(input int engine);
    int entries;

    entries = wanted[engine][LOCAL_CODE][15:8];
    for (int k = 1; k < entries; k++) begin
      if (!wanted[engine][k - 1][10] && !wanted[engine][k][12] && wanted[engine][k][4:0] != wanted[engine][k - 1][4:0])
        return k;
    end
    return -1;
  endfunction

  task automatic break_schedule(input int engine, input bit broken);
    int          entry;
    logic [31:0] word;

    entry = rule_breaker(engine);
    if (entry < 0) begin
      fail($sformatf("case %s engine %0d: no entry can carry a bad REPEAT", case_name, engine));
      return;
    end
    word = wanted[engine][entry] | (broken ? REPEAT_BIT : 32'h0);
    if (known_valid[engine][entry] && known[engine][entry] == word)
      return;
    u_ring.write(engine_address(engine, 9'(entry)), word);
    known[engine][entry]       = word;
    known_valid[engine][entry] = 1'b1;
  endtask

  // Every other engine is given a REPEAT that follows another column, so it
  // sets CFG_ERR and reports 2,047, and this engine wins whatever its result.
  // Its correction then gives its own weight and unsatisfied count.
  task automatic run_engine_alone(input int engine, input int tag);
    logic [31:0] value;

    for (int e = 0; e < 8; e++)
      break_schedule(e, e != engine);
    enable_decoding();
    forced_engine = engine;
    send_window(tag, 0, case_length - 1);
    u_syndrome.stop();
    wait_corrections();
    disable_decoding();
    forced_engine = -1;
    for (int e = 0; e < 8; e++) begin
      u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
      if (value[1:0] != {e != engine, 1'b0})
        fail($sformatf("engine %0d alone: ESTATUS of engine %0d is %08h, CFG_ERR expected %0b",
                       engine, e, value, e != engine));
    end
    u_ring.read(engine_address(engine, LOCAL_ITIME), value);
    if (value[19:0] != timing_lines[engine][19:0])
      fail($sformatf("case %s engine %0d alone: ITIME %05h, model %05h", case_name, engine, value[19:0], timing_lines[engine][19:0]));
    u_ring.write(broadcast_address(LOCAL_ECLEAR), 32'h1);
  endtask

  task automatic restore_schedules();
    logic [31:0] value;

    for (int e = 0; e < 8; e++)
      break_schedule(e, 1'b0);
    u_ring.read(engine_address(7, LOCAL_ESTATUS), value);
    if (value[1:0] != 0)
      fail($sformatf("engine 7: ESTATUS %08h after a broadcast ECLEAR", value));
  endtask

  realtime window_start_ns = 0.0;
  realtime window_end_ns   = 0.0;

  // A whole case: configure, enable, windows back to back, idle, engine
  // status. The first window after a reset is dropped, so a one-word
  // window is sent first when the framing is not yet known.
  task automatic run_case(input string name, input int first, input int windows, input int gap_max, inout int iteration_max);
    load_case(name);
    if (first + windows > case_windows)
      windows = case_windows - first;
    configure_case(1'b0);
    enable_decoding();
    if (u_syndrome.discarding)
      send_resync();
    clear_sticky(CONFIGURED | ENABLE);
    window_start_ns = $realtime;
    for (int w = first; w < first + windows; w++)
      send_window(w, gap_max, case_length - 1);
    u_syndrome.stop();
    wait_corrections();
    window_end_ns = $realtime;
    disable_decoding();
    check_engines(1'b1, iteration_max);
    check_sticky($sformatf("case %s", name));
    if (overrun_mask != 0)
      clear_overrun();
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  function automatic logic [11:0] march_element(input bit descending, input int operations,
                                                 input logic [1:0] op0, input logic [1:0] op1,
                                                 input logic [1:0] op2, input logic [1:0] op3);
    return {op3, op2, op1, op0, 2'(operations - 1), descending, 1'b1};
  endfunction

  function automatic int march_operations(input logic [96:0] march_bits);
    int total;

    total = 0;
    for (int i = 0; i < 8; i++) begin
      if (march_bits[12*i])
        total += int'(march_bits[12*i+2 +: 2]) + 1;
    end
    return total * 256;
  endfunction

  // The register captures what was loaded, so a second scan reads it back
  task automatic load_program(input logic [96:0] march_bits);
    logic [127:0] captured;

    u_tap.load_ir(IR_MBIST_PROG);
    u_tap.shift_dr(97, 128'(march_bits), captured);
    u_tap.shift_dr(97, 128'(march_bits), captured);
    if (captured[96:0] != march_bits)
      fail($sformatf("MBIST_PROG captured %025h, loaded %025h", captured[96:0], march_bits));
  endtask

  // Times that bound a run from outside: the scan that sets START, the last
  // poll that found no DONE and the poll that found it
  realtime start_scan_begin = 0.0;
  realtime start_scan_end   = 0.0;
  realtime poll_before_done = -1.0;
  realtime done_poll_end    = 0.0;

  // Update with START set; returns the MBIST_CTRL value captured next
  task automatic bist_start(input bit use_program, output logic [3:0] control);
    logic [127:0] captured;

    u_tap.load_ir(IR_MBIST_CTRL);
    start_scan_begin = $realtime;
    u_tap.shift_dr(4, 128'({use_program, 1'b1}), captured);
    start_scan_end   = $realtime;
    poll_before_done = -1.0;
    u_tap.shift_dr(4, 128'h0, captured);
    control = captured[3:0];
  endtask

  task automatic bist_wait(output logic [3:0] control);
    logic [127:0] captured;
    realtime      poll_begin;

    control = 4'h0;
    u_tap.load_ir(IR_MBIST_CTRL);
    for (int poll = 0; poll < 400; poll++) begin
      poll_begin = $realtime;
      u_tap.shift_dr(4, 128'h0, captured);
      control = captured[3:0];
      if (control[1] && !control[0]) begin
        done_poll_end = $realtime;
        return;
      end
      poll_before_done = poll_begin;
    end
    fail("MBIST_CTRL never showed DONE");
  endtask

  // The cycle count of STATUS against the bench's own view of the run. DONE
  // reaches the TAP through a two-stage synchronizer, and START reaches the
  // core through another, so the lower bound allows three tck and eight clk
  // cycles.
  task automatic check_bist_time(input int cycles_taken);
    int most;
    int least;

    most  = int'((done_poll_end - start_scan_begin) / clk_period_ns) + 1;
    least = 0;
    if (poll_before_done > start_scan_end)
      least = int'((poll_before_done - 3.0 * tck_period_ns - start_scan_end) / clk_period_ns) - 8;
    if (cycles_taken > most || cycles_taken < least)
      fail($sformatf("BIST cycle count %0d outside %0d to %0d, the clk cycles seen from START to DONE",
                     cycles_taken, least, most));
  endtask

  task automatic bist_status(output logic [95:0] status);
    logic [127:0] captured;

    u_tap.load_ir(IR_STATUS);
    u_tap.shift_dr(96, 128'h0, captured);
    status = captured[95:0];
  endtask

  // Set for the next run, which must begin with CONTROL at CONFIGURED
  bit control_in_run = 1'b0;

  // While a BIST runs, a CONTROL write of ENABLE and CONFIGURED is ignored
  // and sets no flag, and CLEAR still acts. STATUS must read BIST_BUSY
  // alone, which also shows that the run has not ended.
  task automatic write_control_in_run();
    u_ring.write(REG_CONTROL, CONFIGURED | ENABLE);
    u_ring.expect_read(REG_STATUS, 32'h02, 32'hFFFF_FFFF,
                       "STATUS after a CONTROL write of 0x3 during a BIST run");
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF,
                       "CONTROL after a write of 0x3 during a BIST run");
    u_ring.write(REG_WINDOW, 32'd5);
    u_ring.expect_read(REG_STATUS, 32'h0A, 32'hFFFF_FFFF,
                       "STATUS after a WINDOW write during a BIST run");
    clear_sticky(CONFIGURED | ENABLE);
    u_ring.expect_read(REG_STATUS, 32'h02, 32'hFFFF_FFFF,
                       "STATUS after a CONTROL write of CLEAR, ENABLE and CONFIGURED during a BIST run");
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF,
                       "CONTROL after a write of CLEAR, ENABLE and CONFIGURED during a BIST run");
  endtask

  // A run from START to DONE, with the checks common to every run. An
  // IDCODE scan while the run goes on must not stop it.
  task automatic bist_run(input bit use_program, input logic [63:0] expected_fail,
                          input int operations, output int cycles_taken);
    logic [3:0]   control;
    logic [95:0]  status;
    logic [31:0]  value;
    logic [127:0] captured;
    bit           with_control;

    with_control   = control_in_run;
    control_in_run = 1'b0;
    bist_start(use_program, control);
    ready_forbidden = 1'b1;
    u_corrections.quiet = 1'b1;
    forget_memories();
    if (control[3])
      fail("BIST START refused in idle");
    if (!control[0] && !control[1])
      fail($sformatf("MBIST_CTRL %04b after START: neither BUSY nor DONE", control));
    fork
      begin
        u_tap.load_ir(IR_IDCODE);
        u_tap.shift_dr(32, 128'h0, captured);
        if (captured[31:0] != IDCODE_VALUE)
          fail($sformatf("IDCODE during a BIST run %08h", captured[31:0]));
      end
      if (with_control)
        write_control_in_run();
    join
    bist_wait(control);
    ready_forbidden = 1'b0;
    u_corrections.quiet = 1'b0;
    if (control[2] !== (expected_fail != 0))
      fail($sformatf("MBIST_CTRL.FAIL %0b, expected %0b", control[2], expected_fail != 0));
    bist_status(status);
    cycles_taken = status[95:80];
    if (status[63:0] !== expected_fail)
      fail($sformatf("TAP STATUS fail bits %016h, expected %016h", status[63:0], expected_fail));
    if (status[66:64] !== 3'b001)
      fail($sformatf("TAP STATUS DONE %0b BUSY %0b REFUSED %0b after a run", status[64], status[65], status[66]));
    if (status[79:67] !== 0)
      fail($sformatf("TAP STATUS bits 79:67 are %04h", status[79:67]));
    if (cycles_taken < operations)
      fail($sformatf("BIST took %0d cycles for %0d operations", cycles_taken, operations));
    check_bist_time(cycles_taken);
    for (int e = 0; e < 8; e++) begin
      u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
      if (value[15:8] !== expected_fail[8*e +: 8])
        fail($sformatf("engine %0d: ESTATUS.BIST_FAIL %02h, expected %02h", e, value[15:8], expected_fail[8*e +: 8]));
    end
    u_ring.read(REG_CONTROL, value);
    if (value[1:0] != 0)
      fail($sformatf("CONTROL %08h after BIST: CONFIGURED and ENABLE must be clear", value));
    u_ring.read(REG_STATUS, value);
    if (value[ST_BIST_BUSY] || !value[ST_IDLE])
      fail($sformatf("STATUS %08h after BIST: IDLE must be set and BIST_BUSY clear", value));
  endtask

  // Fail bit of the macro named by +fault_engine and +fault_macro
  function automatic logic [63:0] expected_fault();
    string engine_name;
    string macro_name;
    int    engine;
    int    macro;

    if (!$value$plusargs("fault_engine=%s", engine_name))
      return 64'h0;
    if (!$value$plusargs("fault_macro=%s", macro_name)) begin
      fail("+fault_engine given without +fault_macro");
      return 64'h0;
    end
    engine = -1;
    for (int e = 0; e < 8; e++) begin
      if (engine_name == $sformatf("u_engine_%0d", e) || engine_name == $sformatf("g_engine[%0d]", e))
        engine = e;
    end
    macro = macro_index(macro_name);
    if (engine < 0 || macro < 0) begin
      fail($sformatf("fault at %s.%s names no engine and macro", engine_name, macro_name));
      return 64'h0;
    end
    note($sformatf("stuck-at-1 on read bit 0 of %s in %s: STATUS bit %0d", macro_name, engine_name, 8 * engine + macro));
    return 64'h1 << (8 * engine + macro);
  endfunction

  // Macro order of BIST_FAIL: posteriors 0 to 3, messages 0 to 2, schedule
  function automatic int macro_index(input string name);
    for (int k = 0; k < 4; k++) begin
      if (name == $sformatf("u_post_%0d", k))
        return k;
    end
    for (int k = 0; k < 3; k++) begin
      if (name == $sformatf("u_msg_%0d", k))
        return 4 + k;
    end
    if (name == "u_sched")
      return 7;
    return -1;
  endfunction

  // ==========================================================================
  // Decoding tests
  // ==========================================================================

  int iteration_max = 0;
  int mbist_cycles  = 0;

  // Back-to-back windows of the surface-code and hypergraph-product cases;
  // the second is the sustained workload for power
  task automatic test_workload();
    realtime sustained_from_ns;
    realtime sustained_to_ns;

    run_case("surface", 1, 2, 0, iteration_max);
    run_case("hgp", 3, 3, 0, iteration_max);
    sustained_from_ns = window_start_ns;
    sustained_to_ns   = window_end_ns;

    // Engines 4, 6 and 7 lengthened until they overrun. Engine 4 would
    // have won window 3, which engine 3 now wins.
    run_case("hgp_overrun", 3, 2, 0, iteration_max);
    all_engines_overrun();

    if (u_syndrome.min_interval > SLOT_CYCLES)
      fail($sformatf("windows offered back to back were taken every %0d cycles, over %0d", u_syndrome.min_interval, SLOT_CYCLES));
    if (iteration_max > ITERATION_LIMIT)
      fail($sformatf("longest iteration %0d cycles over %0d", iteration_max, ITERATION_LIMIT));
    $display("FIGURE window_interval_cycles %0d", u_syndrome.min_interval);
    $display("FIGURE iteration_cycles %0d", iteration_max);
    $display("FIGURE workload_from_ns %0d", longint'(sustained_from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(sustained_to_ns));
  endtask

  // Gaps, malformed windows, requests refused while decoding, ENABLE cleared
  // with a window in flight, and a final window after a pause, on the probe
  // case
  task automatic test_framing();
    logic [31:0] value;
    logic [3:0]  control;
    logic [7:0]  status;
    logic [31:0] norm_before;
    logic [31:0] word_before;
    logic [31:0] broadcast_before;

    load_case("probe");
    if (case_length < 3)
      fail("case probe has windows under 3 words, so early and late syn_last cannot be sent");
    configure_case(1'b0);
    norm_before      = known[3][LOCAL_NORM];
    word_before      = known[2][5];
    broadcast_before = known[5][6];
    enable_decoding();
    send_resync();
    clear_sticky(CONFIGURED | ENABLE);

    // Gaps between words
    send_window(0, 4, case_length - 1);

    // Early syn_last
    send_window(1, 1, case_length - 2);
    check_sticky("after an early syn_last");
    clear_sticky(CONFIGURED | ENABLE);
    send_window(1, 0, case_length - 1);

    // Requests refused while decoding
    u_ring.write_once(engine_address(3, LOCAL_NORM), norm_before ^ 32'h11, status);
    if (status != 8'h01)
      fail($sformatf("engine register WRITE during decode: ring status %02h, expected TAKEN", status));
    u_ring.write(engine_address(2, 9'h005), word_before ^ 32'h0000_0400);
    u_ring.write(broadcast_address(9'h006), ~broadcast_before);
    u_ring.write(REG_WINDOW, 32'h2);
    u_ring.read(engine_address(1, LOCAL_CODE), value);
    if (value != REFUSED_READ)
      fail($sformatf("engine register READ during decode returned %08h", value));
    expect_cfg_refused = 1'b1;
    bist_start(1'b0, control);
    if (!control[3] || control[0])
      fail($sformatf("BIST START during decode: MBIST_CTRL %04b, expected REFUSED and not BUSY", control));
    expect_bist_refused = 1'b1;
    check_sticky("after refused requests");
    clear_sticky(CONFIGURED | ENABLE);

    // Late syn_last, two words past the end, then a late window that runs
    // into a whole window
    send_window(2, 0, case_length + 1);
    for (int k = 0; k < case_length; k++)
      u_syndrome.send_word(window_words[16 * 3 + k], 1'b0, 0, 3);
    send_window(3, 0, case_length - 1);
    check_sticky("after late syn_last");
    clear_sticky(CONFIGURED | ENABLE);

    // ENABLE cleared with a window in flight: its corrections still leave
    send_window(2, 2, case_length - 1);
    u_syndrome.stop();
    disable_decoding();
    wait_corrections();
    u_ring.expect_read(engine_address(3, LOCAL_NORM), norm_before, 32'hFF, "NORM after a refused write");
    u_ring.expect_read(engine_address(2, 9'h005), word_before, 32'hFFFF_FFFF, "schedule word after a refused write");
    u_ring.expect_read(engine_address(5, 9'h006), broadcast_before, 32'hFFFF_FFFF, "schedule word after a refused broadcast");
    u_ring.expect_read(REG_WINDOW, 32'(case_length), 32'h1F, "WINDOW after a refused write");
    u_ring.expect_read(REG_CONTROL, CONFIGURED, 32'h103, "CONTROL after ENABLE cleared");

    // A final window after a pause longer than a slot
    enable_decoding();
    repeat (2600) @(negedge clk);
    send_window(3, 3, case_length - 1);
    u_syndrome.stop();
    wait_corrections();
    disable_decoding();
    check_engines(1'b1, iteration_max);
    check_sticky("end of framing");
  endtask

  // The probe case gives every engine the same set, with a layer of DMAX
  // entries, REPEAT pairs, damping, timing rule 2 binding on most columns and
  // windows in which a flipped bit of a stored word changes the decision.
  // Each engine decodes one window alone, and its words, weight, unsatisfied
  // count and ITIME are compared with the model.
  task automatic test_probe();
    load_case("probe");
    configure_case(1'b0);
    if (!uniform_case)
      fail("case probe: the engines' configurations differ");
    for (int e = 0; e < 8; e++)
      run_engine_alone(e, e);
    restore_schedules();
    check_sticky("after engines alone");
    note($sformatf("%0d results of an engine alone compared", own_checked));
  endtask

  // Every engine is given 14 single-entry layers of column 0. Each entry
  // waits 13 cycles for the write of the one before it (timing rule 2), so
  // an iteration takes 182 cycles and every decode overruns: corr_ok is low
  // and ITIME reads 0xFFFFF in each engine.
  localparam int STALL_ENTRIES = 14;

  task automatic all_engines_overrun();
    logic [31:0] value;
    logic [31:0] word;

    for (int k = 0; k < STALL_ENTRIES; k++) begin
      word = (k == 0) ? 32'h0000_0C00 : 32'h0000_0400;
      u_ring.write(broadcast_address(9'(k)), word);
      for (int e = 0; e < 8; e++) begin
        known[e][k]       = word;
        known_valid[e][k] = 1'b1;
      end
    end
    u_ring.write(broadcast_address(LOCAL_CODE), {16'h0, 8'(STALL_ENTRIES), 8'h01});
    for (int e = 0; e < 8; e++) begin
      known[e][LOCAL_CODE]       = {16'h0, 8'(STALL_ENTRIES), 8'h01};
      known_valid[e][LOCAL_CODE] = 1'b1;
    end
    enable_decoding();
    all_overrun = 1'b1;
    send_window(0, 0, case_length - 1);
    u_syndrome.stop();
    wait_corrections();
    disable_decoding();
    all_overrun = 1'b0;
    for (int e = 0; e < 8; e++) begin
      u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
      if (value[1:0] != 2'b01)
        fail($sformatf("engine %0d with an overrunning schedule: ESTATUS %08h", e, value));
      u_ring.read(engine_address(e, LOCAL_ITIME), value);
      if (value[19:0] != 20'hFFFFF)
        fail($sformatf("engine %0d with an overrunning schedule: ITIME %05h, expected FFFFF", e, value[19:0]));
    end
    u_ring.write(broadcast_address(LOCAL_ECLEAR), 32'h1);
    u_ring.expect_read(engine_address(2, LOCAL_ESTATUS), 32'h0, 32'h3, "ESTATUS after a broadcast ECLEAR");
  endtask

  // ==========================================================================
  // Registers, ring and TAP at their nominal clocks
  // ==========================================================================

  task automatic test_registers();
    logic [63:0]  returned;
    logic         complete;
    logic [31:0]  value;
    logic [7:0]   status;
    logic [127:0] captured;
    logic [127:0] pattern;

    // The first FETCH after reset finds no read
    u_ring.fetch_once(value, status);
    if (status != 8'h10)
      fail($sformatf("first FETCH after reset: status %02h, expected EMPTY", status));

    // Top registers at reset
    u_ring.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL at reset");
    u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW at reset");
    u_ring.expect_read(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS at reset");
    u_ring.expect_read(REG_WINDOWS, 32'h0, 32'hFFFF_FFFF, "WINDOWS at reset");
    u_ring.write(16'h00FF, 32'hFFFF_FFFF);
    u_ring.expect_read(16'h00FF, 32'h0, 32'hFFFF_FFFF, "unused top address after a write");
    u_ring.expect_read(16'h3000, REFUSED_READ, 32'hFFFF_FFFF, "read of the broadcast range");
    u_ring.expect_read(16'h4000, 32'h0, 32'hFFFF_FFFF, "read of an unused address");

    // Frames for other nodes, NOP and an unknown command
    u_ring.frame(4'h1, 4'h3, REG_WINDOW, 32'h5, 8'h5A, returned, complete);
    if (!complete || returned != {4'h1, 4'h2, REG_WINDOW, 32'h5, 8'h5A})
      fail($sformatf("frame with hop count 3 returned %016h", returned));
    u_ring.frame(4'h0, 4'h0, 16'h1234, 32'hCAFEF00D, 8'h77, returned, complete);
    if (!complete || returned != {4'h0, 4'hF, 16'h1234, 32'hCAFEF00D, 8'h00})
      fail($sformatf("NOP frame returned %016h", returned));
    u_ring.frame(4'h9, 4'h0, REG_WINDOW, 32'h4, 8'h00, returned, complete);
    if (!complete || returned != {4'h9, 4'hF, REG_WINDOW, 32'h4, 8'h80})
      fail($sformatf("frame with command 9 returned %016h", returned));

    // WINDOW limits; the frames above must not have written it
    u_ring.write(REG_WINDOW, 32'd17);
    expect_cfg_refused = 1'b1;
    u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW after frames for other nodes and a write of 17");
    u_ring.write(REG_WINDOW, 32'd0);
    check_sticky("after WINDOW out of range");
    u_ring.write(REG_WINDOW, 32'd1);
    u_ring.expect_read(REG_WINDOW, 32'd1, 32'h1F, "WINDOW written 1");
    clear_sticky(32'h0);
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after CLEAR");

    // ENABLE without CONFIGURED
    u_ring.write(REG_CONTROL, ENABLE);
    expect_enable_refused = 1'b1;
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'h103, "CONTROL after ENABLE without CONFIGURED");
    check_sticky("after a refused ENABLE");
    clear_sticky(32'h0);

    // Engine registers and a schedule word of the first and last engine
    for (int e = 0; e < 8; e += 7) begin
      u_ring.expect_read(engine_address(e, LOCAL_NORM), 32'h0, 32'hFF, "NORM at reset");
      u_ring.write(engine_address(e, LOCAL_CODE), {16'h0, 8'(e * 16 + 3), 2'b00, 6'(e + 20)});
      u_ring.write(engine_address(e, 9'h011), 32'h0100_0000 * e + 32'h00AB_CDEF);
      u_ring.expect_read(engine_address(e, LOCAL_CODE), {16'h0, 8'(e * 16 + 3), 2'b00, 6'(e + 20)}, 32'hFF3F, "CODE");
      u_ring.expect_read(engine_address(e, 9'h011), 32'h0100_0000 * e + 32'h00AB_CDEF, 32'hFFFF_FFFF, "schedule word");
    end

    // Frames during a core reset are refused, and nothing is written
    assert_core_reset();
    fork
      hold_reset(63, 4, 0);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.write_once(engine_address(7, 9'h011), 32'h0, status);
        if (status != 8'h02)
          fail($sformatf("WRITE during a core reset: status %02h, expected REFUSED", status));
      end
    join
    release_core_reset();
    u_ring.expect_read(engine_address(7, 9'h011), 32'h0700_0000 + 32'h00AB_CDEF, 32'hFFFF_FFFF,
                       "schedule word after a WRITE refused in reset");
    u_ring.expect_read(engine_address(7, LOCAL_CODE), 32'h0, 32'hFF3F, "CODE cleared by rst_n");
    check_sticky("after a core reset");

    // TAP: IDCODE without an instruction after reset, BYPASS by its code and
    // by an unused one
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %08h", captured[31:0]));
    pattern = 128'h5_A3C9;
    u_tap.load_ir(IR_BYPASS);
    u_tap.shift_dr(21, pattern, captured);
    if (captured[20:0] != {pattern[19:0], 1'b0})
      fail($sformatf("BYPASS shifted %06h for %06h", captured[20:0], pattern[20:0]));
    u_tap.load_ir(4'h9);
    u_tap.shift_dr(21, pattern, captured);
    if (captured[20:0] != {pattern[19:0], 1'b0})
      fail($sformatf("unused instruction 9 shifted %06h, expected BYPASS", captured[20:0]));
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after a TMS reset %08h", captured[31:0]));

    // Scans through Pause-IR and Pause-DR give the same result
    u_tap.load_ir_paused(IR_IDCODE, 2);
    u_tap.shift_dr_paused(32, 128'h0, 13, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE in a paused scan %08h", captured[31:0]));

    // SCAN_SETUP is one bit long and captures SERIAL; SERIAL is set and
    // cleared again
    u_tap.load_ir(IR_SCAN_SETUP);
    u_tap.shift_dr(9, 128'h1AD, captured);
    if (captured[8:1] != 8'hAD)
      fail($sformatf("SCAN_SETUP shifted %03h for %03h, expected one bit of delay", captured[8:0], 9'h1AD));
    u_tap.shift_dr(1, 128'h0, captured);
    if (captured[0] != 1'b1)
      fail("SCAN_SETUP captured SERIAL 0 after an update with 1");
    u_tap.shift_dr(1, 128'h0, captured);
    if (captured[0] != 1'b0)
      fail("SCAN_SETUP captured SERIAL 1 after an update with 0");
    u_tap.load_ir(IR_IDCODE);

    // Scans that pass from Capture straight to Exit1. An empty IR scan
    // updates the IR with its capture value, 0b0101, which is SCAN_SETUP.
    u_tap.shift_dr(0, 128'h0, captured);
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after an empty DR scan %08h", captured[31:0]));
    u_tap.empty_ir();
    u_tap.shift_dr(9, 128'h0AD, captured);
    if (captured[8:1] != 8'hAD)
      fail($sformatf("after an empty IR scan the DR shifted %03h, expected the one-bit SCAN_SETUP", captured[8:0]));
    u_tap.load_ir(IR_IDCODE);
  endtask

  // ==========================================================================
  // Memory BIST tests
  // ==========================================================================

  // Both values of every data bit of an engine write, through each engine's
  // own address and the broadcast address, read back from every engine
  task automatic check_write_data();
    localparam logic [31:0] PATTERN = 32'hA5C3_3C5A;

    u_ring.write(broadcast_address(9'h0FE), PATTERN);
    u_ring.write(broadcast_address(LOCAL_CODE), 32'h0000_7F1F);
    u_ring.write(broadcast_address(LOCAL_NORM), 32'h0000_00A5);
    for (int e = 0; e < 8; e++)
      u_ring.write(engine_address(e, 9'h0FF), ~PATTERN);
    for (int e = 0; e < 8; e++) begin
      u_ring.expect_read(engine_address(e, 9'h0FE), PATTERN, 32'hFFFF_FFFF, "schedule word written by broadcast");
      u_ring.expect_read(engine_address(e, 9'h0FF), ~PATTERN, 32'hFFFF_FFFF, "schedule word written alone");
      u_ring.expect_read(engine_address(e, LOCAL_CODE), 32'h0000_7F1F, 32'hFF3F, "CODE written by broadcast");
      u_ring.expect_read(engine_address(e, LOCAL_NORM), 32'h0000_00A5, 32'hFF, "NORM written by broadcast");
    end
    for (int e = 0; e < 8; e++) begin
      u_ring.write(engine_address(e, LOCAL_CODE), 32'h0000_8020);
      u_ring.write(engine_address(e, LOCAL_NORM), 32'h0000_005A);
    end
    for (int e = 0; e < 8; e++) begin
      u_ring.expect_read(engine_address(e, LOCAL_CODE), 32'h0000_8020, 32'hFF3F, "CODE written alone");
      u_ring.expect_read(engine_address(e, LOCAL_NORM), 32'h0000_005A, 32'hFF, "NORM written alone");
    end
  endtask

  // The result of a run that ended, captured by a DR scan of MBIST_CTRL or
  // of STATUS from Run-Test/Idle while rst_n falls `ahead` clk periods
  // ahead of the rising edge that leaves Capture-DR. DONE may still read 1
  // there through the TAP's synchronizer, but only with the run's own FAIL,
  // fail bits and cycle count; DONE 0 comes with FAIL, the fail bits and the
  // count read as zero. The scan follows an IR scan, which returns on a
  // rising edge, so its capture edge comes three tck periods later.
  int      result_done     = 0;
  int      result_clear    = 0;
  realtime tck_rise_before = 0.0;
  realtime tck_rise_last   = 0.0;

  always @(posedge tck) begin
    tck_rise_before = tck_rise_last;
    tck_rise_last   = $realtime;
  end

  task automatic capture_result_in_reset(input bit status_register, input real ahead,
                                         input logic [63:0] expected_fail);
    logic [127:0] captured;
    realtime      edge_at;
    realtime      fall_at;
    string        where;

    u_tap.load_ir(status_register ? IR_STATUS : IR_MBIST_CTRL);
    edge_at = $realtime + 3.0 * (tck_rise_last - tck_rise_before);
    fall_at = edge_at - ahead * clk_period_ns;
    fork
      u_tap.shift_dr(status_register ? 96 : 4, 128'h0, captured);
      begin
        #(fall_at - $realtime);
        drop_core_reset();
        hold_reset(63, 4, 0);
        release_core_reset();
      end
    join
    where = $sformatf("%s captured with rst_n falling %0.1f clk cycles ahead",
                      status_register ? "STATUS" : "MBIST_CTRL", ahead);
    note($sformatf("%s: %s", where, status_register ? $sformatf("DONE %0b, fail bits %016h, count %0d", captured[64],
                   captured[63:0], captured[95:80]) : $sformatf("%04b", captured[3:0])));
    if (u_tap.capture_time < edge_at - 0.001 || u_tap.capture_time > edge_at + 0.001)
      fail($sformatf("%s: the capture edge came at %0t, not at %0t", where, u_tap.capture_time, edge_at));
    if (!status_register) begin
      if (captured[0] !== 1'b0 || captured[3] !== 1'b0)
        fail($sformatf("%s: MBIST_CTRL %04b, BUSY or REFUSED after a run that ended", where, captured[3:0]));
      if (captured[1] === 1'b1 && captured[2] !== (expected_fail != 0))
        fail($sformatf("%s: MBIST_CTRL %04b, DONE with FAIL %0b for a run whose FAIL is %0b",
                       where, captured[3:0], captured[2], expected_fail != 0));
      if (captured[1] !== 1'b1 && captured[2] !== 1'b0)
        fail($sformatf("%s: MBIST_CTRL %04b, FAIL without DONE", where, captured[3:0]));
      if (captured[1] === 1'b1)
        result_done++;
      else
        result_clear++;
    end else begin
      if (captured[66:65] !== 2'b00 || captured[79:67] !== 0)
        fail($sformatf("%s: STATUS bits 79:65 %04h after a run that ended", where, captured[79:65]));
      if (captured[64] === 1'b1) begin
        result_done++;
        if (captured[63:0] !== expected_fail)
          fail($sformatf("%s: DONE with fail bits %016h, the run's are %016h", where, captured[63:0], expected_fail));
        if (captured[95:80] == 0)
          fail($sformatf("%s: DONE with cycle count 0", where));
        else
          check_bist_time(int'(captured[95:80]));
      end else begin
        result_clear++;
        if (captured[63:0] !== 64'h0 || captured[95:80] !== 16'h0)
          fail($sformatf("%s: DONE 0 with fail bits %016h and cycle count %0d", where, captured[63:0], captured[95:80]));
      end
    end
  endtask

  // After the reset both TAP registers read clear
  task automatic check_result_cleared();
    logic [127:0] captured;
    logic [95:0]  status;

    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 128'h0, captured);
    if (captured[3:0] !== 4'b0000)
      fail($sformatf("MBIST_CTRL %04b after rst_n, expected all clear", captured[3:0]));
    bist_status(status);
    if (status !== 96'h0)
      fail($sformatf("TAP STATUS %024h after rst_n, expected all zero", status));
  endtask

  // Failing runs, each captured with rst_n falling 0.7 to 4.7 clk cycles
  // (0.35 to 2.35 tck periods) ahead of the capture edge, in MBIST_CTRL and
  // in STATUS at each offset. The first follows the run of up(w0); up(r1),
  // which left zeros in every macro, and the others follow runs of up(r1)
  // alone, which fail every macro again.
  task automatic result_reset_sweep();
    logic [11:0]  elements [8];
    logic [96:0]  march_bits;
    logic [3:0]   control;
    logic [127:0] captured;

    foreach (elements[i]) elements[i] = 12'h0;
    elements[0] = march_element(1'b0, 1, R1, R0, R0, R0);
    march_bits = {1'b1, elements[7], elements[6], elements[5], elements[4], elements[3], elements[2], elements[1], elements[0]};
    result_done  = 0;
    result_clear = 0;
    capture_result_in_reset(1'b0, 0.7, 64'hFFFF_FFFF_FFFF_FFFF);
    u_tap.load_ir(IR_MBIST_PROG);
    u_tap.shift_dr(97, 128'(march_bits), captured);
    for (int point = 1; point < 10; point++) begin
      bist_start(1'b1, control);
      ready_forbidden = 1'b1;
      u_corrections.quiet = 1'b1;
      if (control[3] || !control[0])
        fail($sformatf("MBIST_CTRL %04b after a START in idle", control));
      bist_wait(control);
      ready_forbidden = 1'b0;
      u_corrections.quiet = 1'b0;
      if (control !== 4'b0110)
        fail($sformatf("MBIST_CTRL %04b at the end of a run of up(r1) over zeros, expected DONE and FAIL", control));
      capture_result_in_reset(point % 2 == 1, real'(point / 2) + 0.7, 64'hFFFF_FFFF_FFFF_FFFF);
    end
    check_result_cleared();
    note($sformatf("result captured in reset at 10 points: %0d with DONE, %0d with DONE clear", result_done, result_clear));
    if (result_done == 0 || result_clear == 0)
      fail("result sweep: the offsets did not reach from DONE still seen to DONE cleared");
  endtask

  // A core reset that cuts a BIST run in its reads. The run of up(r1) over
  // the zeros that the runs before left fails every read, and rst_n falls
  // 40 clk cycles after the scan that sets START, early in its walk, with
  // reads at low addresses on their way to every collar. After the reset
  // every engine's ESTATUS, its BIST_FAIL bits included, must read zero
  // (interface specification, section 2.3), as must both TAP registers,
  // since the run never reached DONE (section 7.1).
  task automatic bist_cut_by_reset();
    localparam int CUT_CYCLES = 40;

    logic [3:0]  control;
    logic [31:0] value;

    bist_start(1'b1, control);
    ready_forbidden = 1'b1;
    u_corrections.quiet = 1'b1;
    forget_memories();
    if (control[3] || !control[0])
      fail($sformatf("MBIST_CTRL %04b after a START in idle", control));
    if ($realtime > start_scan_end + (CUT_CYCLES - 2) * clk_period_ns)
      fail("BIST run cut by rst_n: the START's scans took too long for the cut");
    #(start_scan_end + CUT_CYCLES * clk_period_ns - $realtime);
    drop_core_reset();
    hold_reset(63, 4, 0);
    release_core_reset();
    for (int e = 0; e < 8; e++) begin
      u_ring.read(engine_address(e, LOCAL_ESTATUS), value);
      if (value !== 32'h0)
        fail($sformatf("engine %0d: ESTATUS %08h after rst_n cut a failing BIST run, expected 0", e, value));
    end
    check_result_cleared();
  endtask

  // A failing program, March C- after it, a passing program other than
  // March C-, and ENABLE refused until CONFIGURED is set. With a fault
  // plusarg only that macro fails, and a program that writes and reads ones
  // cannot see the stuck-at-1.
  task automatic test_mbist();
    logic [11:0] elements [8];
    logic [96:0] march_bits;
    logic [63:0] fault_bits;
    int          cycles_taken;

    fault_bits = expected_fault();

    if (fault_bits == 0) begin
      check_write_data();
      foreach (elements[i]) elements[i] = 12'h0;
      elements[0] = march_element(1'b0, 1, W0, R0, R0, R0);
      elements[1] = march_element(1'b0, 1, R1, R0, R0, R0);
      march_bits = {1'b1, elements[7], elements[6], elements[5], elements[4], elements[3], elements[2], elements[1], elements[0]};
      load_program(march_bits);
      bist_run(1'b1, 64'hFFFF_FFFF_FFFF_FFFF, march_operations(march_bits), cycles_taken);
      result_reset_sweep();
      bist_cut_by_reset();
    end

    bist_run(1'b0, fault_bits, MARCH_C_OPS, cycles_taken);
    mbist_cycles = cycles_taken;
    note($sformatf("March C- took %0d cycles", cycles_taken));
    if (cycles_taken > MBIST_LIMIT)
      fail($sformatf("March C- took %0d cycles, over %0d", cycles_taken, MBIST_LIMIT));
    $display("FIGURE mbist_cycles %0d", mbist_cycles);

    // ENABLE refused after BIST until CONFIGURED is set
    u_ring.write(REG_CONTROL, ENABLE);
    expect_enable_refused = 1'b1;
    u_ring.expect_read(REG_CONTROL, 32'h0, 32'h103, "CONTROL after ENABLE following BIST");
    check_sticky("after ENABLE refused following BIST");
    clear_sticky(32'h0);
    u_ring.write(REG_CONTROL, CONFIGURED);
    u_ring.write(REG_CONTROL, CONFIGURED | ENABLE);
    u_ring.expect_read(REG_CONTROL, CONFIGURED | ENABLE, 32'h103, "CONTROL after CONFIGURED and ENABLE");
    disable_decoding();
    u_ring.expect_read(REG_CONTROL, CONFIGURED, 32'hFFFF_FFFF, "CONTROL before a run with CONFIGURED set");
    control_in_run = 1'b1;

    foreach (elements[i]) elements[i] = 12'h0;
    if (fault_bits == 0) begin
      elements[0] = march_element(1'b1, 1, W1, R0, R0, R0);
      elements[1] = march_element(1'b1, 2, R1, W0, R0, R0);
      elements[2] = march_element(1'b0, 3, R0, W1, R1, R0);
      elements[3] = march_element(1'b0, 1, R1, R0, R0, R0);
      elements[4] = march_element(1'b1, 1, W0, R0, R0, R0);
      elements[5] = march_element(1'b0, 1, R0, R0, R0, R0);
      elements[6] = march_element(1'b1, 1, W1, R0, R0, R0);
      elements[7] = march_element(1'b0, 1, R1, R0, R0, R0);
    end else begin
      elements[0] = march_element(1'b0, 1, W1, R0, R0, R0);
      elements[1] = march_element(1'b1, 1, R1, R0, R0, R0);
    end
    march_bits = {1'b1, elements[7], elements[6], elements[5], elements[4], elements[3], elements[2], elements[1], elements[0]};
    load_program(march_bits);
    // A stuck-at-1 bit passes up(w1); down(r1). A read disturbed by a write
    // in the same cycle fails it, through the read made during each write.
    if ($test$plusargs("fault_kind=write_disturb"))
      bist_run(1'b1, fault_bits, march_operations(march_bits), cycles_taken);
    else
      bist_run(1'b1, 64'h0, march_operations(march_bits), cycles_taken);
    note($sformatf("program of %0d operations took %0d cycles", march_operations(march_bits), cycles_taken));

    // Only element 7 reads a 0, behind an unused element 6, so a stuck-at-1
    // shows only if the walk skips element 6 and reaches element 7.
    if (fault_bits != 0 && !$test$plusargs("fault_kind=write_disturb")) begin
      elements[0] = march_element(1'b0, 1, W1, R0, R0, R0);
      for (int i = 1; i < 6; i++)
        elements[i] = march_element(1'b0, 1, R1, R0, R0, R0);
      elements[6] = 12'h0;
      elements[7] = march_element(1'b0, 2, W0, R0, R0, R0);
      march_bits = {1'b1, elements[7], elements[6], elements[5], elements[4], elements[3], elements[2], elements[1], elements[0]};
      load_program(march_bits);
      bist_run(1'b1, fault_bits, march_operations(march_bits), cycles_taken);
      note($sformatf("program with a gap, of %0d operations took %0d cycles", march_operations(march_bits), cycles_taken));
      capture_result_in_reset(1'b1, 1.7, fault_bits);
      check_result_cleared();
    end
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  // Each reset alone while windows decode: ring_rst_n cutting a frame and
  // after a taken write, trst_n cutting a scan, then rst_n with one window
  // in flight and the next half received. Last, trst_n during a BIST run.
  task automatic test_resets();
    logic [63:0]  returned;
    logic         complete;
    logic [31:0]  value;
    logic [7:0]   status;
    logic [127:0] captured;
    logic [3:0]   ir_captured;
    logic [3:0]   control;
    logic [95:0]  bist;
    int           cycles_taken;
    longint       stopped_cycle;

    load_case("probe");
    configure_case(1'b0);
    enable_decoding();
    if (u_syndrome.discarding)
      send_resync();
    clear_sticky(CONFIGURED | ENABLE);

    send_window(0, 0, case_length - 1);

    // ring_rst_n in byte 3 of a frame: dropped, not applied
    u_ring.write(engine_address(0, LOCAL_NORM), 32'h0);
    expect_cfg_refused = 1'b1;
    u_ring.drop_expected = 1'b1;
    fork
      u_ring.frame(4'h1, 4'h0, REG_CONTROL, CLEAR | CONFIGURED | ENABLE, 8'h00, returned, complete);
      begin
        wait (ring_in_valid);
        repeat (3) @(posedge ring_clk);
        ring_reset_pulse(4, 8);
      end
    join
    u_ring.drop_expected = 1'b0;
    if (complete)
      fail("a frame cut by ring_rst_n came out whole");

    // First frame after the reset: FETCH finds no read
    u_ring.fetch_once(value, status);
    if (status != 8'h10)
      fail($sformatf("FETCH in the first cycle after ring_rst_n: status %02h, expected EMPTY", status));
    check_sticky("after a frame cut by ring_rst_n");

    // A WRITE taken three cycles before ring_rst_n completes in the core
    u_ring.write(REG_CONTROL, CLEAR | CONFIGURED | ENABLE);
    expect_cfg_refused = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_reset_pulse(4, 8);
    u_ring.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first cycle after ring_rst_n");
    check_sticky("after a WRITE taken before ring_rst_n");

    // trst_n in the middle of a scan, then an instruction in the first tck
    // cycle after it
    u_tap.load_ir(IR_BYPASS);
    fork
      u_tap.shift_dr(64, 128'hFFFF_0000_FFFF_0000, captured);
      begin
        repeat (20) @(posedge tck);
        tap_reset_pulse(2);
      end
    join
    u_tap.leave_reset();
    u_tap.shift_ir(IR_STATUS, ir_captured);
    if (ir_captured != 4'b0101)
      fail($sformatf("first instruction after trst_n: IR captured %04b", ir_captured));
    tap_reset_pulse(2);
    u_tap.leave_reset();
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE selected by trst_n %08h", captured[31:0]));

    // A START while decoding is enabled is refused, and tck stops low after
    // the rising edge that enters Run-Test/Idle, so the TAP cannot see the
    // acknowledge and its request stays high through the reset below. It
    // must be refused again after the reset, with no run.
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 128'h1, captured);
    tck_stopped = 1'b1;
    stopped_cycle = cycle;
    u_ring.read(REG_STATUS, value);
    if (!value[ST_BIST_REFUSED] || value[ST_BIST_BUSY])
      fail($sformatf("STATUS %08h after a START while decoding is enabled, expected BIST_REFUSED and no BIST_BUSY", value));

    // rst_n with window 1 decoding and window 2 two words in
    fork
      begin
        send_window(1, 0, case_length - 1);
        send_window(2, 0, case_length - 1);
      end
      begin
        wait (u_syndrome.windows_accepted >= 2 && u_syndrome.count >= case_length - 1);
        note($sformatf("rst_n %0d clk cycles after a START, with tck stopped", cycle - stopped_cycle));
        core_reset_pulse(64, 4);
        u_ring.read(REG_STATUS, value);
        if (value[ST_BIST_BUSY] || !value[ST_IDLE] || !value[ST_BIST_REFUSED])
          fail($sformatf("STATUS %08h after rst_n with a START request still high: expected IDLE and BIST_REFUSED, no BIST_BUSY",
                         value));
        u_ring.write(REG_CONTROL, ENABLE);
        if (syn_ready)
          fail("syn_ready high after rst_n, before ENABLE");
        u_ring.expect_read(REG_CONTROL, 32'h0, 32'h103, "CONTROL after rst_n");
        u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW after rst_n");
        u_ring.expect_read(REG_WINDOWS, 32'h0, 32'hFFFF_FFFF, "WINDOWS after rst_n");
        expect_enable_refused = 1'b1;
        expect_bist_refused   = 1'b1;
        check_sticky("after rst_n");
        clear_sticky(32'h0);
        u_ring.expect_read(engine_address(4, LOCAL_CODE), 32'h0, 32'hFF3F, "CODE after rst_n");
        u_ring.expect_read(engine_address(4, LOCAL_ESTATUS), 32'h0, 32'hFF03, "ESTATUS after rst_n");
        u_ring.write(engine_address(5, 9'h07E), 32'h5A5A_0F0F);

        // Registers again; the schedule macros kept their words. The word
        // held on the port is taken in the first cycle syn_ready is high.
        configure_case(1'b1);
        enable_decoding();
      end
    join
    send_window(3, 0, case_length - 1);
    u_syndrome.stop();
    wait_corrections();
    disable_decoding();
    check_engines(1'b1, iteration_max);
    check_sticky("after rst_n and decoding");
    u_ring.expect_read(engine_address(5, 9'h07E), 32'h5A5A_0F0F, 32'hFFFF_FFFF,
                       "schedule word written after rst_n, with a START request left high");

    // tck runs again: the request left high was refused
    tck_stopped = 1'b0;
    u_tap.shift_dr(4, 128'h0, captured);
    if (captured[3:0] !== 4'b1000)
      fail($sformatf("MBIST_CTRL %04b once tck runs again after rst_n, expected REFUSED alone", captured[3:0]));

    // BIST through a TAP reset: the run goes on and its result stays
    bist_start(1'b0, control);
    forget_memories();
    ready_forbidden = 1'b1;
    if (control[3])
      fail("BIST START refused in idle");
    tap_reset_pulse(2);
    u_tap.leave_reset();
    bist_wait(control);
    ready_forbidden = 1'b0;
    bist_status(bist);
    cycles_taken = bist[95:80];
    if (bist[63:0] != 0 || bist[66:64] !== 3'b001)
      fail($sformatf("BIST across trst_n: STATUS %024h", bist));
    if (cycles_taken < MARCH_C_OPS || cycles_taken > MBIST_LIMIT)
      fail($sformatf("BIST across trst_n took %0d cycles", cycles_taken));
    $display("FIGURE mbist_cycles %0d", cycles_taken);
  endtask

  // All resets together at their minimum lengths, from states left by
  // random traffic, with the first access on each interface straight after
  task automatic test_reset_all();
    logic [127:0] captured;
    logic [3:0]   control;
    logic [31:0]  value;
    logic [7:0]   ring_status;
    int           cycles_taken;

    for (int round = 0; round < 2; round++) begin
      longint start_at;
      bit     traffic;

      bist_start(1'b0, control);
      forget_memories();
      start_at = cycle + 100 + random_below(2600);
      traffic  = 1'b1;
      fork
        while (traffic) begin
          u_ring.write_once(16'h00F0 + 16'(random_below(15)), random_below(32'hFFFF_FFFF), ring_status);
          u_ring.idle(random_below(4));
        end
        while (traffic) begin
          u_tap.load_ir(IR_MBIST_CTRL);
          u_tap.shift_dr(4, 128'h0, captured);
        end
        begin
          wait (cycle >= start_at);
          traffic = 1'b0;
          u_ring.drop_expected = 1'b1;
          ring_lost_allowed    = 1'b1;

          // Each pin released once its own minimum has passed
          @(posedge clk);
          #(clk_period_ns * 0.2);
          rst_n      = 1'b0;
          ring_rst_n = 1'b0;
          trst_n     = 1'b0;
          u_tap.abort = 1'b1;
          ready_forbidden = 1'b1;
          u_syndrome.core_reset();
          u_corrections.cut();
          u_syndrome.accepted.delete();
          u_syndrome.previous_accept = -1;
          windows_since_reset = 0;
          note($sformatf("round %0d: all resets at cycle %0d", round, cycle));
          fork
            begin
              hold_reset(8, 4, 0);
              @(negedge ring_clk);
              ring_rst_n = 1'b1;
              repeat (2) @(posedge ring_clk);
            end
            begin
              hold_reset(0, 0, 2);
              #(tck_period_ns * 0.1);
              trst_n = 1'b1;
              repeat (2) @(posedge tck);
              #(tck_period_ns * 0.1);
              u_tap.abort = 1'b0;
            end
            begin
              hold_reset(64, 4, 0);
              release_core_reset();
            end
          join
        end
      join
      u_ring.drop_expected = 1'b0;

      // First accesses
      fork
        begin
          u_tap.leave_reset();
          u_tap.shift_dr(32, 128'h0, captured);
          if (captured[31:0] != IDCODE_VALUE)
            fail($sformatf("IDCODE after all resets %08h", captured[31:0]));
        end
        begin
          u_ring.fetch_once(value, ring_status);
          if (ring_status != 8'h10)
            fail($sformatf("first FETCH after all resets: status %02h, expected EMPTY", ring_status));
          u_ring.expect_read(REG_CONTROL, 32'h0, 32'h103, "CONTROL after all resets");
          u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW after all resets");
          u_ring.read(REG_STATUS, value);
          if (value[ST_IDLE] != 1'b1 || value[ST_BIST_BUSY] || value[ST_FRAME_ERR] || value[ST_CFG_REFUSED]
              || value[ST_ENABLE_REFUSED] || value[ST_BIST_REFUSED])
            fail($sformatf("STATUS %08h after all resets", value));
          u_ring.expect_read(engine_address(round * 7, LOCAL_ESTATUS), 32'h0, 32'hFF03, "ESTATUS after all resets");
        end
      join
      clear_sticky(32'h0);
    end

    check_start_reset();
    check_start_refused();

    // A clean run after the resets. Its checks do not rest on the ring and
    // TAP rates, so those clocks run fast from here.
    ring_period_ns = 1.0;
    tck_period_ns  = 5.0;
    bist_run(1'b0, 64'h0, MARCH_C_OPS, cycles_taken);
    if (cycles_taken > MBIST_LIMIT)
      fail($sformatf("March C- after all resets took %0d cycles", cycles_taken));
    $display("FIGURE mbist_cycles %0d", cycles_taken);
  endtask

  // A START with rst_n falling at each offset after its update, held for 64
  // clk cycles. The DR scan that judges one offset sets the START of the
  // next, and a ring READ of STATUS runs beside it. A request that is still
  // high when the reset ends must be refused with no run; one whose
  // acknowledge the TAP saw before that ends with no answer after the
  // reset. No run may start after the reset in either case. The TAP cannot
  // have seen the acknowledge when the reset falls before the first tck
  // edge after the update, less one clk cycle in which the acknowledge may
  // still stand, so there the refusal is required.
  localparam int START_OFFSETS = 8;

  task automatic check_start_reset();
    realtime      offsets [START_OFFSETS] = '{0.0, 2.0, 5.0, 9.0, 14.0, 19.0, 40.0, 120.0};
    logic [127:0] captured;
    logic [31:0]  status;
    realtime      update_at;
    realtime      fall_at;
    bit           must_refuse;
    bit           read_done;
    int           refused;
    int           answered_before;

    refused         = 0;
    answered_before = 0;
    must_refuse     = 1'b0;
    status          = 32'h0;
    u_tap.load_ir(IR_MBIST_CTRL);
    for (int i = 0; i <= START_OFFSETS; i++) begin
      read_done = (i == 0);
      fork
        u_tap.shift_dr(4, (i < START_OFFSETS) ? 128'h1 : 128'h0, captured);
        if (i > 0) begin
          u_ring.read(REG_STATUS, status);
          read_done = 1'b1;
        end
        if (i < START_OFFSETS) begin
          int updates_before;

          updates_before = u_tap.updates;
          while (u_tap.updates == updates_before)
            @(u_tap.updates);
          update_at = u_tap.update_time;
          #(offsets[i]);
          if (!read_done)
            fail("START sweep: the READ of STATUS was still going on when rst_n fell");
          fall_at = $realtime;
          forget_memories();
          drop_core_reset();
          hold_reset(63, 4, 0);
          release_core_reset();
          repeat (16) @(posedge clk);
        end
      join

      if (i > 0) begin
        string where;

        where = $sformatf("START with rst_n %0.1f ns after its update", offsets[i - 1]);
        if (captured[2:0] !== 3'b000)
          fail($sformatf("%s: MBIST_CTRL %04b after the reset, a BIST run started", where, captured[3:0]));
        if (status[ST_BIST_BUSY] || !status[ST_IDLE])
          fail($sformatf("%s: STATUS %08h after the reset, a BIST run started", where, status));
        if (status[ST_BIST_REFUSED] !== captured[3])
          fail($sformatf("%s: STATUS.BIST_REFUSED %0b beside MBIST_CTRL.REFUSED %0b", where,
                         status[ST_BIST_REFUSED], captured[3]));
        if ((status & ~(32'h1 << ST_BIST_REFUSED)) !== 32'h1)
          fail($sformatf("%s: STATUS %08h after the reset", where, status));
        if (must_refuse && captured[3] !== 1'b1)
          fail($sformatf("%s: MBIST_CTRL %04b, the request still high at the end of the reset was not refused",
                         where, captured[3:0]));
        if (captured[3])
          refused++;
        else
          answered_before++;
        note($sformatf("%s: MBIST_CTRL %04b, STATUS %08h", where, captured[3:0], status));
      end
      if (i < START_OFFSETS)
        must_refuse = (fall_at + clk_period_ns < update_at + tck_period_ns / 2.0);
    end
    note($sformatf("START with rst_n 0 to 120 ns after its update: %0d refused after the reset, %0d answered before it",
                   refused, answered_before));
    if (refused == 0 || answered_before == 0)
      fail("START sweep: the offsets did not reach from a refused request to one answered before the reset");
  endtask

  // At the nominal clocks the handshake of a START has ended by the update
  // of the next scan, so a second START there is refused during the run,
  // and the scan after it captures REFUSED beside BUSY. REFUSED stays set
  // after the run, until a START is taken.
  task automatic check_start_refused();
    logic [127:0] captured;
    logic [3:0]   control;
    logic [95:0]  status;

    u_tap.load_ir(IR_MBIST_CTRL);
    start_scan_begin = $realtime;
    u_tap.shift_dr(4, 128'h1, captured);
    start_scan_end   = $realtime;
    poll_before_done = -1.0;
    ready_forbidden = 1'b1;
    u_corrections.quiet = 1'b1;
    forget_memories();
    u_tap.shift_dr(4, 128'h1, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("MBIST_CTRL %04b after a taken START, expected BUSY alone", captured[3:0]));
    u_tap.shift_dr(4, 128'h0, captured);
    if (captured[3:0] !== 4'b1001)
      fail($sformatf("MBIST_CTRL %04b after a START during the run, expected REFUSED and BUSY", captured[3:0]));
    expect_bist_refused = 1'b1;

    bist_wait(control);
    ready_forbidden = 1'b0;
    u_corrections.quiet = 1'b0;
    if (control !== 4'b1010)
      fail($sformatf("MBIST_CTRL %04b at the end of the run, expected REFUSED and DONE", control));
    bist_status(status);
    if (status[66:64] !== 3'b101 || status[63:0] !== 64'h0)
      fail($sformatf("TAP STATUS DONE %0b BUSY %0b REFUSED %0b, fail bits %016h after a refused START",
                     status[64], status[65], status[66], status[63:0]));
    check_bist_time(int'(status[95:80]));
    check_sticky("after a START refused during a BIST run");
    clear_sticky(32'h0);
  endtask

  // A WRITE whose handshake into the core is cut by a reset that starts in
  // each clk cycle in turn. Kind 0 is rst_n, 1 ring_rst_n, 2 both.
  int sweep_applied = 0;
  int sweep_refused = 0;
  int sweep_dropped = 0;
  int sweep_lost    = 0;

  task automatic sweep_one(input int kind, input int offset, inout logic [31:0] value_now);
    logic [63:0] returned;
    logic        complete;
    logic [31:0] value_new;
    logic [31:0] value_back;
    logic [31:0] status;
    longint      start_cycle;

    value_new = value_now + 32'h0001_0001;
    ring_lost_allowed = 1'b1;
    u_ring.drop_expected = (kind != 0);
    fork
      u_ring.frame(4'h1, 4'h0, engine_address(0, 9'h000), value_new, 8'h00, returned, complete);
      begin
        // Offsets count clk cycles from the frame's first byte
        wait (ring_in_valid);
        start_cycle = cycle;
        while (cycle < start_cycle + offset)
          @(posedge clk);
        case (kind)
          0: core_reset_pulse(64, 4);
          1: ring_reset_pulse(4, 8);
          default: begin
            assert_core_reset();
            ring_rst_n = 1'b0;
            fork
              begin
                hold_reset(8, 4, 0);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                repeat (2) @(posedge ring_clk);
              end
              begin
                hold_reset(63, 4, 0);
                release_core_reset();
              end
            join
          end
        endcase
      end
    join
    u_ring.drop_expected = 1'b0;
    repeat (4) @(posedge ring_clk);

    u_ring.read(engine_address(0, 9'h000), value_back);
    u_ring.read(REG_STATUS, status);
    if (value_back == value_new) begin
      sweep_applied++;
      if (complete && returned[7:0] == 8'h02)
        fail($sformatf("reset %0d at offset %0d: a REFUSED WRITE was applied", kind, offset));
    end else if (value_back == value_now) begin
      if (kind == 0 && complete && returned[7:0] == 8'h01 && !status[ST_RING_LOST])
        fail($sformatf("rst_n at offset %0d: WRITE taken but neither applied nor reported as RING_LOST", offset));
      if (complete && returned[7:0] == 8'h02)
        sweep_refused++;
      else
        sweep_dropped++;
    end else begin
      fail($sformatf("reset %0d at offset %0d: word is %08h, neither %08h nor %08h", kind, offset, value_back, value_now, value_new));
    end
    if (status[ST_RING_LOST])
      sweep_lost++;
    value_now = value_back;

    // The handshake works again
    clear_sticky(32'h0);
    u_ring.expect_read(REG_STATUS, 32'h1, 32'h7F, "STATUS after CLEAR in the sweep");
  endtask

  // A READ of ID with rst_n starting in each clk cycle across the frame and
  // its handshake. A taken READ that the core had not answered when the
  // reset began is answered after it as lost: FETCH returns 0xDEADDEAD with
  // DATA, and RING_LOST is set. The core cannot have answered a READ that
  // the node took at an edge after rst_n fell.
  int      read_whole   = 0;
  int      read_refused = 0;
  int      read_lost    = 0;
  realtime last_byte_edge  = 0.0;
  realtime core_reset_fall = 0.0;

  always @(posedge ring_clk)
    if (ring_in_valid)
      last_byte_edge = $realtime;

  always @(negedge rst_n)
    core_reset_fall = $realtime;

  task automatic sweep_read(input int offset, inout logic [31:0] buffer_word);
    logic [63:0] returned;
    logic        complete;
    logic [31:0] word;
    logic [7:0]  status;
    logic [31:0] core_status;
    longint      start_cycle;
    realtime     take_edge;

    ring_lost_allowed = 1'b1;
    fork
      u_ring.frame(4'h2, 4'h0, REG_ID, 32'h0, 8'h00, returned, complete);
      begin
        wait (ring_in_valid);
        start_cycle = cycle;
        while (cycle < start_cycle + offset)
          @(posedge clk);
        core_reset_pulse(64, 4);
      end
    join
    take_edge = last_byte_edge;
    repeat (4) @(posedge ring_clk);

    status = 8'h08;
    for (int poll = 0; poll < 20 && status == 8'h08; poll++)
      u_ring.fetch_once(word, status);
    u_ring.read(REG_STATUS, core_status);

    if (!complete) begin
      fail($sformatf("READ with rst_n at offset %0d: frame not forwarded whole", offset));
    end else if (returned[7:0] == 8'h02) begin
      read_refused++;
      if (status != 8'h04 || word != buffer_word)
        fail($sformatf("rst_n at offset %0d: FETCH after a REFUSED READ gave %08h status %02h, expected %08h with DATA",
                       offset, word, status, buffer_word));
      if (core_status[ST_RING_LOST])
        fail($sformatf("rst_n at offset %0d: RING_LOST set after a REFUSED READ", offset));
    end else if (returned[7:0] != 8'h01) begin
      fail($sformatf("rst_n at offset %0d: READ status %02h", offset, returned[7:0]));
    end else if (status != 8'h04) begin
      fail($sformatf("rst_n at offset %0d: FETCH after a taken READ gave status %02h, expected DATA", offset, status));
    end else if (word == REFUSED_READ) begin
      read_lost++;
      if (!core_status[ST_RING_LOST])
        fail($sformatf("rst_n at offset %0d: READ answered as lost without RING_LOST", offset));
    end else if (word == ID_VALUE) begin
      read_whole++;
      if (core_reset_fall < take_edge)
        fail($sformatf("rst_n at offset %0d fell before the node took the READ, which still returned ID", offset));
      if (core_status[ST_RING_LOST])
        fail($sformatf("rst_n at offset %0d: RING_LOST set after a READ that completed", offset));
    end else begin
      fail($sformatf("rst_n at offset %0d: FETCH after a taken READ gave %08h, neither ID nor %08h",
                     offset, word, REFUSED_READ));
    end

    clear_sticky(32'h0);
    u_ring.read(REG_STATUS, buffer_word);
    if ((buffer_word & 32'h7F) != 32'h1)
      fail($sformatf("STATUS %08h after CLEAR in the READ sweep", buffer_word));
  endtask

  // The phase between ring_clk and clk moves by about a tenth of a clk
  // cycle every ring_clk cycle, so each round waits two ring_clk cycles more
  // to meet the handshake at another phase. Cycles 2 to 15 reach from a
  // READ refused in reset to one that completes before it.
  task automatic test_read_cut();
    logic [31:0] buffer_word;

    u_ring.read(REG_STATUS, buffer_word);
    for (int round = 0; round < 6; round++) begin
      for (int offset = 2; offset < 16; offset++) begin
        u_ring.idle(2 * round);
        sweep_read(offset, buffer_word);
      end
    end
    note($sformatf("READ with rst_n at clk cycles 2 to 15 of the frame in 6 phases: %0d completed, %0d refused, %0d answered as lost",
                   read_whole, read_refused, read_lost));
    if (read_lost == 0)
      fail("READ sweep: no taken READ was cut by rst_n");
    if (read_whole == 0 || read_refused == 0)
      fail("READ sweep: the sweep did not reach from inside the reset to past the handshake");
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value_now;
    string       names [3];

    names[0] = "rst_n";
    names[1] = "ring_rst_n";
    names[2] = "rst_n and ring_rst_n";
    // The read waits for the write's handshake to end. A reset at offset 0
    // would otherwise cut it, and the word would keep its power-up value.
    u_ring.write(engine_address(0, 9'h000), 32'h0000_0000);
    u_ring.expect_read(engine_address(0, 9'h000), 32'h0, 32'hFFFF_FFFF, "schedule word 0 before the sweep");
    value_now = 32'h0;
    for (int kind = 0; kind < 3; kind++) begin
      int span;

      sweep_applied = 0;
      sweep_refused = 0;
      sweep_dropped = 0;
      sweep_lost    = 0;
      span = int'(30.0 * ring_period_ns / clk_period_ns);
      for (int offset = 0; offset < span; offset += (kind == 0) ? 1 : 2)
        sweep_one(kind, offset, value_now);
      note($sformatf("%s swept over %0d clk cycles: %0d applied, %0d refused, %0d dropped, %0d with RING_LOST",
                     names[kind], span, sweep_applied, sweep_refused, sweep_dropped, sweep_lost));
      if (sweep_applied == 0)
        fail($sformatf("%s sweep: no WRITE was applied, so the sweep did not reach past the handshake", names[kind]));
      if (kind != 0 && sweep_dropped == 0)
        fail($sformatf("%s sweep: no frame was dropped, so the sweep did not start inside the frame", names[kind]));
      if (kind == 0 && sweep_refused == 0)
        fail($sformatf("%s sweep: no WRITE was refused, so the sweep did not start inside the reset", names[kind]));
    end

  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // test_mode is high from power-on, so every reset acts from its pin. The
  // TAP and the ring node leave reset at the pin, where their synchronizers
  // would hold them for two more edges.
  task automatic test_test_mode();
    logic [127:0] captured;
    logic [3:0]   ir_captured;
    logic [31:0]  value;
    logic [7:0]   status;

    u_ring.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    u_ring.write(REG_WINDOW, 32'd5);
    u_ring.expect_read(REG_WINDOW, 32'd5, 32'h1F, "WINDOW in test mode");
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE in test mode %08h", captured[31:0]));

    // rst_n from its pin
    core_reset_pulse(64, 4);
    u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW after rst_n in test mode");
    check_sticky("after rst_n in test mode");

    // trst_n: TMS low at the first tck edge after the release leaves
    // Test-Logic-Reset, and IDCODE is selected again
    u_tap.load_ir(IR_BYPASS);
    @(posedge tck);
    #(tck_period_ns * 0.1);
    trst_n = 1'b0;
    u_tap.abort = 1'b1;
    hold_reset(0, 0, 2);
    #(tck_period_ns * 0.1);
    trst_n = 1'b1;
    u_tap.abort = 1'b0;
    u_tap.leave_reset();
    u_tap.shift_ir(IR_IDCODE, ir_captured);
    if (ir_captured != 4'b0101)
      fail($sformatf("test mode: IR captured %04b in a scan from the first tck edge after trst_n", ir_captured));
    u_tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("test mode: IDCODE %08h after trst_n", captured[31:0]));

    // ring_rst_n: a frame whose first byte meets the first ring_clk edge
    // after the release is taken
    @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b0;
    hold_reset(8, 4, 0);
    @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b1;
    u_ring.fetch_once(value, status);
    if (status != 8'h10)
      fail($sformatf("test mode: FETCH from the first ring_clk edge after ring_rst_n: status %02h, expected EMPTY", status));
    u_ring.expect_read(REG_WINDOW, 32'd16, 32'h1F, "WINDOW after ring_rst_n in test mode");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    int total;

    total = errors + u_ring.errors + u_tap.errors + u_syndrome.errors + u_corrections.errors;
    if (decode_latency >= 0)
      $display("FIGURE decode_latency_cycles %0d", latency_max);
    note($sformatf("%0d correction streams compared (%0d words), %0d ring frames, %0d refusals retried",
                   streams_checked, words_checked, u_ring.frames, u_ring.refusals));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  initial begin
    wait (cycle >= 2);
    power_on();
    case (test_name)
      "workload":    test_workload();
      "framing": begin
        test_framing();
        test_probe();
        test_resets();
      end
      "registers":   test_registers();
      "reset_all":   test_reset_all();
      "reset_sweep": test_reset_sweep();
      "read_cut":    test_read_cut();
      "mbist":       test_mbist();
      "test_mode":   test_test_mode();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    if (u_syndrome.accepted.size() != 0)
      fail($sformatf("%0d accepted windows never sent corrections", u_syndrome.accepted.size()));
    finish_run();
  end

endmodule
