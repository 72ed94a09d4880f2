// ==========================================================================
// rimu_engine_tb.sv : self-checking testbench of the engine partition
// ==========================================================================

`timescale 1ns/1ps

module rimu_engine_tb;

  // ==========================================================================
  // Port timing, register map and formats
  // ==========================================================================

  localparam int RESULT_DELAY  = 2194;
  localparam int STREAM_DELAY  = 4;
  localparam int READ_DELAY    = 6;
  localparam int PULSE_SPACING = 40;
  localparam int SLOT_CYCLES   = 2200;
  localparam int RESET_CYCLES  = 64;
  localparam int FAILED_COUNT  = 2047;

  localparam logic [8:0] LOCAL_CODE    = 9'h100;
  localparam logic [8:0] LOCAL_NORM    = 9'h101;
  localparam logic [8:0] LOCAL_ESTATUS = 9'h102;
  localparam logic [8:0] LOCAL_ECLEAR  = 9'h103;
  localparam logic [8:0] LOCAL_ITIME   = 9'h104;

  localparam logic [31:0] CODE_FIELDS = 32'h0000_FF3F;
  localparam logic [31:0] NORM_FIELDS = 32'h0000_00FF;

  localparam logic [31:0] OVERRUN     = 32'h0000_0001;
  localparam logic [31:0] CFG_ERR     = 32'h0000_0002;
  localparam logic [31:0] ITIME_CUT   = 32'h000F_FFFF;

  localparam logic [31:0] REPEAT_BIT    = 32'h0000_1000;
  localparam logic [31:0] LAYER_END_BIT = 32'h0000_0400;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  real    clk_period_ns = 0.909;
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  logic   armed = 1'b0;

  logic        slot_start;
  logic        rep_valid;
  logic [4:0]  rep_index;
  logic [31:0] rep_data;
  logic        cfg_sel;
  logic        cfg_we;
  logic        cfg_re;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        bist_mode;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_waddr;
  logic [7:0]  bist_raddr;
  logic        bist_wdata;
  logic        bist_rexp;
  logic        bist_clear;
  logic        stream_go;
  logic        res_valid;
  logic        res_ok;
  logic [10:0] res_weight;
  logic [10:0] res_unsat;
  logic        cand_valid;
  logic        cand_last;
  logic [31:0] cand_data;
  logic [2:0]  scan_out;

  rimu_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_start (slot_start),
    .rep_valid  (rep_valid),
    .rep_index  (rep_index),
    .rep_data   (rep_data),
    .cfg_sel    (cfg_sel),
    .cfg_we     (cfg_we),
    .cfg_re     (cfg_re),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_waddr (bist_waddr),
    .bist_raddr (bist_raddr),
    .bist_wdata (bist_wdata),
    .bist_rexp  (bist_rexp),
    .bist_clear (bist_clear),
    .stream_go  (stream_go),
    .res_valid  (res_valid),
    .res_ok     (res_ok),
    .res_weight (res_weight),
    .res_unsat  (res_unsat),
    .cand_valid (cand_valid),
    .cand_last  (cand_last),
    .cand_data  (cand_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (3'b000),
    .scan_out   (scan_out)
  );

  engine_stimulus u_stimulus (
    .clk        (clk),
    .cycle      (cycle),
    .slot_start (slot_start),
    .rep_valid  (rep_valid),
    .rep_index  (rep_index),
    .rep_data   (rep_data),
    .cfg_sel    (cfg_sel),
    .cfg_we     (cfg_we),
    .cfg_re     (cfg_re),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_waddr (bist_waddr),
    .bist_raddr (bist_raddr),
    .bist_wdata (bist_wdata),
    .bist_rexp  (bist_rexp),
    .bist_clear (bist_clear),
    .stream_go  (stream_go)
  );

  engine_monitor u_monitor (
    .clk        (clk),
    .cycle      (cycle),
    .armed      (armed),
    .res_valid  (res_valid),
    .res_ok     (res_ok),
    .res_weight (res_weight),
    .res_unsat  (res_unsat),
    .cand_valid (cand_valid),
    .cand_last  (cand_last),
    .cand_data  (cand_data)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "workload";
  string       case_root = "tests/cases/";
  int unsigned seed = 1;
  int          errors = 0;
  longint      watchdog_cycles = 40000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    real given;

    if ($value$plusargs("test=%s", test_name))
      note($sformatf("test %s", test_name));
    if ($value$plusargs("seed=%d", seed))
      note($sformatf("seed %0d", seed));
    if ($value$plusargs("period_ns=%f", given))
      clk_period_ns = given;
    if ($value$plusargs("cases=%s", case_root))
      note($sformatf("cases read from %s", case_root));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    u_stimulus.seed_noise(seed);
    note($sformatf("clk period %0.3f ns", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Returns on the falling edge of cycle at, so events can be scheduled
  // from cycle at + 1 on
  task automatic wait_for(input longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  localparam int CONFIG_MAX       = 2065;
  localparam int ENGINE_WORDS     = 258;
  localparam int LINES_PER_DECODE = 33;

  string       case_name = "";
  logic [31:0] meta [7];
  logic [47:0] config_lines [CONFIG_MAX];
  logic [63:0] window_words [128];
  logic [31:0] expect_lines [328];
  logic [31:0] timing_lines [8];
  logic [31:0] decode_lines [8 * 8 * LINES_PER_DECODE];
  int          case_windows = 0;

  // Loads a case and the engine decodes that the model gives for it with
  // NORM replaced by norm (or the case's own NORM when norm is negative).
  // The bench's own cases stand in engine/ beside their decode files.
  task automatic load_case(input string name, input int norm);
    string folder;
    string decodes;
    string stem;

    folder = {case_root, name, "/"};
    stem   = (name.substr(0, 6) == "engine/") ? name : {"engine/", name};
    decodes = (norm < 0) ? $sformatf("%s%s.memh", case_root, stem)
                         : $sformatf("%s%s_norm%02x.memh", case_root, stem, norm);
    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    foreach (config_lines[i]) config_lines[i] = '0;
    foreach (window_words[i]) window_words[i] = '0;
    foreach (expect_lines[i]) expect_lines[i] = '0;
    foreach (timing_lines[i]) timing_lines[i] = 32'hFFFF_FFFF;
    foreach (decode_lines[i]) decode_lines[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.memh"}, meta);
    $readmemh({folder, "config.memh"}, config_lines);
    $readmemh({folder, "windows.memh"}, window_words);
    $readmemh({folder, "expect.memh"}, expect_lines);
    $readmemh({folder, "timing.memh"}, timing_lines);
    $readmemh(decodes, decode_lines);
    case_windows = meta[0];
    case_name = name;
    if (case_windows < 1 || case_windows > 8 || meta[2] != CONFIG_MAX
        || config_lines[CONFIG_MAX - 1][47:32] != 16'h1000 + 16'h200 * 7 + 16'h0FF
        || timing_lines[7] == 32'hFFFF_FFFF
        || decode_lines[8 * case_windows * LINES_PER_DECODE - 1] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: files missing or malformed (%s)", name, decodes));
      finish_run();
    end

    // The engine decodes at the case's own NORM must agree with the case
    if (norm < 0) begin
      for (int e = 0; e < 8; e++) begin
        for (int w = 0; w < case_windows; w++) begin
          if (decoded_result(e, w) != expect_lines[41 * w + 33 + e])
            fail($sformatf("case %s: engine decode file disagrees with expect.memh, engine %0d window %0d",
                           name, e, w));
        end
      end
    end
    note($sformatf("case %s loaded, %0d windows, engine decodes from %s", name, case_windows, decodes));
  endtask

  function automatic logic [31:0] decoded_word(input int engine, input int window, input int word);
    return decode_lines[(engine * case_windows + window) * LINES_PER_DECODE + word];
  endfunction

  function automatic logic [31:0] decoded_result(input int engine, input int window);
    return decoded_word(engine, window, 32);
  endfunction

  // ==========================================================================
  // Configuration and the bench's copy of it
  // ==========================================================================

  logic [31:0] schedule_copy [256];
  logic [31:0] code_copy    = '0;
  logic [31:0] norm_copy    = '0;
  logic [31:0] estatus_copy = '0;
  logic [31:0] itime_copy   = '0;
  int          engine_used  = 0;

  initial foreach (schedule_copy[i]) schedule_copy[i] = '0;

  function automatic logic [31:0] expected_read(input logic [8:0] addr);
    if (addr < 9'h100)
      return schedule_copy[addr[7:0]];
    case (addr)
      LOCAL_CODE:    return code_copy;
      LOCAL_NORM:    return norm_copy;
      LOCAL_ESTATUS: return estatus_copy;
      LOCAL_ITIME:   return itime_copy;
      default:       return '0;
    endcase
  endfunction

  // Effect of a write with cfg_sel high, on the bench's copy
  function automatic void copy_write(input logic [8:0] addr, input logic [31:0] data);
    if (addr < 9'h100)
      schedule_copy[addr[7:0]] = data;
    else if (addr == LOCAL_CODE)
      code_copy = data & CODE_FIELDS;
    else if (addr == LOCAL_NORM)
      norm_copy = data & NORM_FIELDS;
    else if (addr == LOCAL_ECLEAR && data[0])
      estatus_copy = estatus_copy & ~(OVERRUN | CFG_ERR);
  endfunction

  function automatic void write_at(input longint at, input logic [8:0] addr, input logic [31:0] data);
    u_stimulus.add_write(at, 1'b1, addr, data);
    copy_write(addr, data);
  endfunction

  // A read with its data due READ_DELAY cycles later
  function automatic void read_at(input longint at, input logic [8:0] addr);
    u_stimulus.add_read(at, 1'b1, addr);
    u_monitor.expect_word(at + READ_DELAY, 1'b0, expected_read(addr), 1'b0);
  endfunction

  // Reads spaced by the 40-cycle rule; returns the cycle after the last data
  task automatic read_list(input logic [8:0] addrs [$]);
    longint at;
    at = u_stimulus.pulse_free(cycle + 2);
    foreach (addrs[i]) begin
      read_at(at, addrs[i]);
      at += PULSE_SPACING;
    end
    wait_for(at - PULSE_SPACING + READ_DELAY + 1);
  endtask

  task automatic read_registers();
    logic [8:0] addrs [$];
    addrs = '{LOCAL_ESTATUS, LOCAL_ITIME};
    read_list(addrs);
  endtask

  // Writes engine e's configuration of the loaded case on consecutive
  // cycles, in file order, with NORM replaced when norm is not negative.
  // With changed_only set, a schedule word that already holds its value in
  // the bench's copy is skipped; CODE and NORM are always written.
  task automatic configure(input int engine, input int norm, input bit changed_only = 1'b0);
    longint      at;
    logic [47:0] line;
    logic [15:0] base;
    logic [31:0] data;
    logic [8:0]  local_addr;

    base = 16'h1000 + 16'h200 * 16'(engine);
    at = cycle + 2;
    for (int k = 0; k < ENGINE_WORDS; k++) begin
      line = config_lines[1 + ENGINE_WORDS * engine + k];
      data = line[31:0];
      if (line[47:32] < base || line[47:32] > base + 16'h1FF)
        fail($sformatf("case %s: config line %0d is not for engine %0d", case_name,
                       1 + ENGINE_WORDS * engine + k, engine));
      local_addr = 9'(line[47:32] - base);
      if (local_addr == LOCAL_NORM && norm >= 0)
        data = 32'(norm);
      if (changed_only && local_addr < 9'h100 && schedule_copy[local_addr[7:0]] == data)
        continue;
      write_at(at, local_addr, data);
      at++;
    end
    engine_used = engine;
    wait_for(at);
  endtask

  // ==========================================================================
  // Decoding
  // ==========================================================================

  // Slot of window w of the loaded case starting in cycle start, with its
  // result due 2,194 cycles later. Returns the result cycle.
  function automatic longint decode_at(input longint start, input int window, input int engine,
                                       input logic cut);
    logic [31:0] blocks [32];
    logic [31:0] result;

    for (int m = 0; m < 32; m++)
      blocks[m] = m[0] ? window_words[16 * window + m / 2][63:32]
                       : window_words[16 * window + m / 2][31:0];
    u_stimulus.add_window(start, blocks);
    result = decoded_result(engine, window);
    if (cut)
      u_monitor.expect_result(start + RESULT_DELAY, 1'b0, 11'(FAILED_COUNT), 11'(FAILED_COUNT));
    else
      u_monitor.expect_result(start + RESULT_DELAY, result[31], result[26:16], result[10:0]);
    return start + RESULT_DELAY;
  endfunction

  // Correction stream of window w from stream_go in cycle go. The words of
  // a cut decode are not defined, only their cycles.
  function automatic longint stream_at(input longint go, input int window, input int engine,
                                       input logic cut);
    u_stimulus.add_stream(go);
    for (int c = 0; c < 32; c++)
      u_monitor.expect_word(go + STREAM_DELAY + c, c == 31, decoded_word(engine, window, c), cut);
    return go + STREAM_DELAY + 31;
  endfunction

  // One window alone: slot, result, stream a few cycles after the result,
  // then ESTATUS and ITIME. Returns when the last read has been checked.
  task automatic decode_one(input int window, input int engine, input logic cut,
                            input logic [31:0] estatus_after, input logic check_itime,
                            input logic [31:0] itime_after, input int stream_offset);
    longint     start;
    longint     result;
    longint     last;
    logic [8:0] addrs [$];

    start  = cycle + PULSE_SPACING;
    result = decode_at(start, window, engine, cut);
    last   = stream_at(result + stream_offset, window, engine, cut);
    wait_for(last + 1);
    estatus_copy = estatus_after;
    if (check_itime)
      itime_copy = itime_after;
    wait_for(result + stream_offset + PULSE_SPACING);
    addrs = '{LOCAL_ESTATUS};
    if (check_itime)
      addrs.push_back(LOCAL_ITIME);
    read_list(addrs);
  endtask

  function automatic logic [31:0] itime_of(input int engine);
    return timing_lines[engine][31] ? ITIME_CUT : {12'd0, timing_lines[engine][19:0]};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n falls for cycle at. The engine registers rst_n at its boundary,
  // so the outputs of the next cycle may still be those of operation, and
  // from the one after on they must be zero.
  // Nothing is scheduled for cycle at itself.
  task automatic reset_engine(input longint at, input int length);
    wait_for(at);
    rst_n = 1'b0;
    u_stimulus.in_reset = 1'b1;
    u_stimulus.cancel_from(at + 1);
    u_monitor.reset_at(at + 1);
    code_copy    = '0;
    norm_copy    = '0;
    estatus_copy = '0;
    itime_copy   = '0;
    wait_for(at + length);
    rst_n = 1'b1;
    u_stimulus.in_reset = 1'b0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    wait_for(1);
    #(clk_period_ns * 0.1);
    armed = 1'b1;
    wait_for(RESET_CYCLES);
    rst_n = 1'b1;
    wait_for(cycle + 4);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  typedef struct {
    bit       descending;
    bit [1:0] count;
    bit [3:0] writes;
    bit [3:0] values;
  } march_element_t;

  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  function automatic void march_c_minus(output march_element_t elements [$]);
    elements = '{
      '{descending: 1'b0, count: 2'd0, writes: 4'b0001, values: 4'b0000},
      '{descending: 1'b0, count: 2'd1, writes: 4'b0010, values: 4'b0010},
      '{descending: 1'b0, count: 2'd1, writes: 4'b0010, values: 4'b0001},
      '{descending: 1'b1, count: 2'd1, writes: 4'b0010, values: 4'b0010},
      '{descending: 1'b1, count: 2'd1, writes: 4'b0010, values: 4'b0001},
      '{descending: 1'b0, count: 2'd0, writes: 4'b0000, values: 4'b0000}
    };
  endfunction

  // The collar bus as the top's controller drives it: a clearing cycle,
  // one cycle for each of the 8 program elements, one operation a cycle
  // over addresses 0 to 255, a write that also reads back the address
  // completed before it in the element, and 25 cycles of drain. Returns the
  // first cycle with bist_mode low.
  function automatic longint march_at(input longint start, input march_element_t elements [$]);
    longint at;
    logic   final_value;
    int     address;
    int     previous;
    logic   write;
    logic   value;

    at = start;
    u_stimulus.add_bist(at++, '{mode: 1'b1, clear: 1'b1, default: '0});
    for (int element = 0; element < 8; element++) begin
      u_stimulus.add_bist(at++, '{mode: 1'b1, default: '0});
      if (element < elements.size()) begin
        final_value = 1'b0;
        for (int op = 0; op <= int'(elements[element].count); op++) begin
          if (elements[element].writes[op])
            final_value = elements[element].values[op];
        end
        for (int step = 0; step < 256; step++) begin
          address  = elements[element].descending ? 255 - step : step;
          previous = elements[element].descending ? address + 1 : address - 1;
          for (int op = 0; op <= int'(elements[element].count); op++) begin
            write = elements[element].writes[op];
            value = elements[element].values[op];
            u_stimulus.add_bist(at++, '{mode:  1'b1,
                                        we:    write,
                                        re:    !write || step != 0,
                                        waddr: 8'(address),
                                        raddr: write ? 8'(previous) : 8'(address),
                                        wdata: value,
                                        rexp:  write ? final_value : value,
                                        clear: 1'b0});
          end
        end
      end
    end
    for (int k = 0; k < 25; k++)
      u_stimulus.add_bist(at++, '{mode: 1'b1, default: '0});
    return at;
  endfunction

  // Runs a program and reads ESTATUS, whose BIST_FAIL must equal fails
  task automatic run_march(input march_element_t elements [$], input logic [7:0] fails);
    longint done;
    logic [8:0] addrs [$];

    done = march_at(cycle + 2, elements);
    wait_for(done + 8);
    estatus_copy = {16'd0, fails, estatus_copy[7:0]};
    addrs = '{LOCAL_ESTATUS};
    read_list(addrs);
    note($sformatf("March program of %0d elements done, BIST_FAIL expected %02h", elements.size(), fails));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Back-to-back windows of the hypergraph-product code at its limits, at
  // the slot interval, each stream started as the top starts it, a few
  // cycles after the result and after the next slot has begun
  task automatic test_workload();
    longint first;
    longint start;
    longint result;
    longint last;
    int     offsets [4] = '{7, 4, 6, 5};

    u_stimulus.noise = 1'b0;
    load_case("hgp", -1);
    configure(1, -1);
    first = cycle + PULSE_SPACING;
    for (int w = 0; w < 4; w++) begin
      start  = first + SLOT_CYCLES * w;
      result = decode_at(start, w, 1, 1'b0);
      last   = stream_at(result + offsets[w], w, 1, 1'b0);
    end
    wait_for(first);
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    wait_for(last + 1);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    itime_copy = itime_of(1);
    wait_for(result + offsets[3] + PULSE_SPACING);
    read_registers();
  endtask

  // The other codes: REPEAT pairs, 13 columns, 14- and 16-entry layers, an
  // iteration at the 160-cycle budget, and NORM values that change every
  // ALPHA and BETA bit
  task automatic test_codes();
    longint start;
    longint result;

    load_case("surface", -1);
    configure(4, -1);
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 2, 4, 1'b0);
    void'(stream_at(result + 1, 2, 4, 1'b0));
    result = decode_at(start + SLOT_CYCLES, 4, 4, 1'b0);
    void'(stream_at(result + 3, 4, 4, 1'b0));
    wait_for(result + 3 + PULSE_SPACING);
    itime_copy = itime_of(4);
    read_registers();

    // The same schedule with only NORM rewritten
    load_case("surface", 'h97);
    write_at(cycle + 2, LOCAL_NORM, 32'h97);
    wait_for(cycle + 4);
    decode_one(1, 4, 1'b0, '0, 1'b1, itime_of(4), 2);

    load_case("cols13", -1);
    configure(2, -1);
    decode_one(5, 2, 1'b0, '0, 1'b1, itime_of(2), 9);
    load_case("cols13", 'h6D);
    write_at(cycle + 2, LOCAL_NORM, 32'h6D);
    wait_for(cycle + 4);
    decode_one(6, 2, 1'b0, '0, 1'b1, itime_of(2), 5);
    load_case("cols13", 'h29);
    write_at(cycle + 2, LOCAL_NORM, 32'h29);
    wait_for(cycle + 4);
    decode_one(3, 2, 1'b0, '0, 1'b1, itime_of(2), 3);

    load_case("rowsum", -1);
    configure(1, -1);
    decode_one(0, 1, 1'b0, '0, 1'b1, itime_of(1), 6);
    decode_one(2, 1, 1'b0, '0, 1'b1, itime_of(1), 4);

    load_case("engine/dmax16", -1);
    configure(3, -1);
    decode_one(7, 3, 1'b0, '0, 1'b1, itime_of(3), 8);
    decode_one(2, 3, 1'b0, '0, 1'b1, itime_of(3), 1);

    load_case("stall", -1);
    configure(3, -1);
    decode_one(1, 3, 1'b0, '0, 1'b1, itime_of(3), 700);
  endtask

  // Schedules in which the read of every column, in one engine or another,
  // waits for the write of the layer before (timing rule 2), each compared
  // bit-exact and by ITIME
  task automatic test_hazards();
    load_case("engine/chain", -1);
    for (int e = 0; e < 8; e++) begin
      configure(e, -1);
      decode_one(e, e, 1'b0, '0, 1'b1, itime_of(e), 3 + e);
    end
  endtask

  // A schedule that overruns, then one that completes with OVERRUN still
  // set, ECLEAR, the two schedule errors that set CFG_ERR, and windows on
  // either side of the overrun limit
  task automatic test_overrun();
    longint     at;
    int         entries;
    logic [8:0] addrs [$];

    load_case("stall", -1);
    configure(4, -1);
    decode_one(0, 4, 1'b1, OVERRUN, 1'b1, ITIME_CUT, 5);

    // ESTATUS and ITIME are read only, and ECLEAR acts on bit 0 alone
    at = cycle + 2;
    write_at(at, LOCAL_ESTATUS, 32'h0);
    write_at(at + 1, LOCAL_ITIME, 32'h0);
    write_at(at + 2, LOCAL_ECLEAR, 32'hFFFF_FFFE);
    wait_for(at + 4);
    read_registers();

    configure(3, -1);
    decode_one(1, 3, 1'b0, OVERRUN, 1'b1, itime_of(3), 4);
    write_at(cycle + 2, LOCAL_ECLEAR, 32'h1);
    wait_for(cycle + 4);
    read_registers();

    // A REPEAT entry after an entry of another column in its layer
    load_case("cols13", -1);
    configure(0, -1);
    at = cycle + 2;
    for (int k = 1; k < 30; k++) begin
      if (!schedule_copy[k - 1][10] && schedule_copy[k][4:0] != schedule_copy[k - 1][4:0]) begin
        write_at(at, 9'(k), schedule_copy[k] | REPEAT_BIT);
        note($sformatf("REPEAT set on entry %0d", k));
        break;
      end
    end
    wait_for(at + 2);
    decode_one(4, 0, 1'b1, CFG_ERR, 1'b0, '0, 6);

    // A layer of DMAX + 1 entries: one ROW over 17 columns, a prior on each
    write_at(cycle + 2, LOCAL_CODE, 32'h0000_1111);
    at = cycle + 3;
    entries = 17;
    for (int k = 0; k < entries; k++) begin
      write_at(at + k, 9'(k), 32'(k) | 32'(k % 32) << 5 | 32'h800 | 32'(20 + k) << 13
                              | ((k == entries - 1) ? LAYER_END_BIT : 32'h0));
    end
    wait_for(at + entries + 1);
    decode_one(4, 0, 1'b1, CFG_ERR, 1'b0, '0, 7);
    write_at(cycle + 2, LOCAL_ECLEAR, 32'h1);
    wait_for(cycle + 4);
    addrs = '{LOCAL_ESTATUS};
    read_list(addrs);

    overrun_edges();
  endtask

  // Windows that end on either side of the overrun limit (Rimu-BPD
  // Decoding Arithmetic and Timing, section 3). In engine/overrun_edge the
  // last posterior write of engine e lands in cycle w_last = 2,044 + e.
  // Engines 7 to 4 overrun by 4 to 1 cycles with every entry issued, so
  // ITIME must read 0xFFFFF; engine 3 (w_last 2,047) completes, and its
  // result, correction words and ITIME are the model's. Each window follows
  // an ECLEAR, so that ESTATUS shows that window's own OVERRUN. ITIME is
  // read after the result, or after the stream when there is one, and
  // ESTATUS after ITIME's data. Only the first configuration writes every
  // schedule word.
  task automatic overrun_edges();
    int     engines [5] = '{7, 6, 5, 4, 3};
    int     windows [5] = '{1, 2, 3, 4, 0};
    int     engine;
    logic   cut;
    string  label;
    longint start;
    longint result;
    longint at;

    section("overrun by late writes alone, w_last 2,051 to 2,047");
    load_case("engine/overrun_edge", -1);
    if (meta[6] != 32'h0000_00F0 || timing_lines[3][31] || timing_lines[3][19:8] != 12'd1920)
      fail($sformatf("case engine/overrun_edge: OVERRUN_MASK %02h and engine 3 timing %08h, %s",
                     meta[6], timing_lines[3], "expected f0 and 1,920 decode cycles"));
    foreach (engines[i]) begin
      engine = engines[i];
      cut = timing_lines[engine][31];
      label = $sformatf("engine %0d window %0d (w_last %0d)", engine, windows[i], 2044 + engine);
      u_monitor.label = {label, ": "};
      configure(engine, -1, i > 0);
      write_at(cycle + 1, LOCAL_ECLEAR, 32'h1);
      start  = cycle + 3;
      result = decode_at(start, windows[i], engine, cut);
      estatus_copy = cut ? OVERRUN : '0;
      itime_copy   = itime_of(engine);
      at = result + 1;
      if (!cut) begin
        void'(stream_at(result + 1, windows[i], engine, 1'b0));
        at = result + 1 + PULSE_SPACING;
      end
      wait_for(at);
      u_monitor.label = {label, ", ITIME: "};
      read_at(at + 1, LOCAL_ITIME);
      wait_for(at + 1 + READ_DELAY + 1);
      u_monitor.label = {label, ", ESTATUS: "};
      read_at(at + 1 + READ_DELAY + 2, LOCAL_ESTATUS);
      wait_for(at + 1 + 2 * READ_DELAY + 3);
      note($sformatf("%0s: %0s, ESTATUS %08h and ITIME %05h expected", label,
                     cut ? "overrun" : "complete", estatus_copy, itime_copy));
    end
    section("end");
  endtask

  // Every register written both ways and read back, reset values, unused
  // addresses, schedule words by address bit, and a bus addressed to
  // another engine
  task automatic test_registers();
    logic [8:0]  addrs [$];
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    logic [8:0]  unused [9] = '{9'h105, 9'h106, 9'h107, 9'h108, 9'h110, 9'h120, 9'h140, 9'h180, 9'h1FF};
    longint      at;

    // Reset values
    addrs = '{LOCAL_CODE, LOCAL_NORM, LOCAL_ESTATUS, LOCAL_ECLEAR, LOCAL_ITIME, 9'h105, 9'h1FF};
    read_list(addrs);

    // Field bits both ways
    foreach (patterns[p]) begin
      at = cycle + 2;
      write_at(at, LOCAL_CODE, patterns[p]);
      write_at(at + 1, LOCAL_NORM, ~patterns[p]);
      write_at(at + 2, LOCAL_ESTATUS, patterns[p]);
      write_at(at + 3, LOCAL_ITIME, patterns[p]);
      write_at(at + 4, LOCAL_ECLEAR, patterns[p]);
      wait_for(at + 6);
      addrs = '{LOCAL_CODE, LOCAL_NORM, LOCAL_ESTATUS, LOCAL_ITIME, LOCAL_ECLEAR};
      read_list(addrs);
    end

    // Unused addresses hold nothing and alias onto nothing
    at = cycle + 2;
    write_at(at, LOCAL_CODE, 32'h0000_2A15);
    write_at(at + 1, LOCAL_NORM, 32'h0000_00C3);
    foreach (unused[i])
      write_at(at + 2 + i, unused[i], 32'hFFFF_FFFF);
    wait_for(at + 13);
    addrs = '{LOCAL_CODE, LOCAL_NORM, LOCAL_ESTATUS, LOCAL_ITIME, 9'h105, 9'h108, 9'h140, 9'h180, 9'h1FF};
    read_list(addrs);

    // Schedule words, each with its own value, read back where every
    // address bit is set alone and cleared alone
    at = cycle + 2;
    for (int k = 0; k < 256; k++)
      write_at(at + k, 9'(k), {~8'(k), 8'(k) ^ 8'h5A, 8'(k), ~8'(k) ^ 8'hC3});
    wait_for(at + 257);
    addrs = '{9'h000, 9'h0FF, LOCAL_CODE, LOCAL_NORM};
    for (int b = 0; b < 8; b++) begin
      addrs.push_back(9'(1 << b));
      addrs.push_back(9'(8'hFF ^ (1 << b)));
    end
    read_list(addrs);

    // A bus addressed to another engine changes nothing and returns nothing
    at = cycle + 2;
    u_stimulus.add_write(at, 1'b0, LOCAL_CODE, 32'h0000_1F1F);
    u_stimulus.add_write(at + 1, 1'b0, LOCAL_NORM, 32'h0000_0011);
    u_stimulus.add_write(at + 2, 1'b0, 9'h021, 32'h1234_5678);
    u_stimulus.add_write(at + 3, 1'b0, LOCAL_ECLEAR, 32'h0000_0001);
    at = u_stimulus.pulse_free(at + 4);
    u_stimulus.add_read(at, 1'b0, LOCAL_CODE);
    u_stimulus.add_read(at + PULSE_SPACING, 1'b0, 9'h021);
    wait_for(at + 2 * PULSE_SPACING);
    addrs = '{LOCAL_CODE, LOCAL_NORM, 9'h021};
    read_list(addrs);

    // A register write in the cycle after a read's data
    at = u_stimulus.pulse_free(cycle + 2);
    read_at(at, LOCAL_NORM);
    write_at(at + READ_DELAY + 1, LOCAL_NORM, 32'h0000_005A);
    wait_for(at + PULSE_SPACING);
    addrs = '{LOCAL_NORM};
    read_list(addrs);
  endtask

  // rst_n at its minimum length in mid-decode, in mid-stream and under a
  // read, with inputs offered while it is low, an access in the first
  // cycle after it, and decoding again after each
  task automatic test_resets();
    longint start;
    longint result;
    longint at;
    logic [8:0] addrs [$];

    load_case("cols13", -1);
    configure(0, -1);
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 4, 0, 1'b0);
    void'(stream_at(result + 4, 4, 0, 1'b0));

    // Mid-decode, with a slot, a stream start and writes offered in reset.
    // rst_n is registered at the boundary like every other input, so the
    // engine leaves reset one cycle after the port: a write in the first
    // cycle with rst_n high is dropped and one in the second is taken.
    at = start + 1000;
    fork
      reset_engine(at, RESET_CYCLES);
      begin
        wait_for(at + 2);
        @(negedge clk);
        u_stimulus.add_slot_alone(at + 10);
        u_stimulus.add_stream(at + 12);
        u_stimulus.add_write(at + 20, 1'b1, LOCAL_CODE, 32'h0000_1F0D);
        u_stimulus.add_write(at + 21, 1'b1, 9'h000, 32'hFFFF_FFFF);
        u_stimulus.add_read(at + 60, 1'b1, LOCAL_CODE);
        u_stimulus.add_write(at + RESET_CYCLES - 1, 1'b1, LOCAL_NORM, 32'h0000_0055);
        u_stimulus.add_write(at + RESET_CYCLES, 1'b1, LOCAL_CODE, 32'h0000_0F0F);
        write_at(at + RESET_CYCLES + 1, LOCAL_CODE, 32'h0000_1E0D);
      end
    join
    wait_for(cycle + 2);
    addrs = '{LOCAL_CODE, LOCAL_NORM, LOCAL_ESTATUS, LOCAL_ITIME, 9'h000};
    read_list(addrs);
    note("no result of the cut window or of the slot offered in reset");

    // Mid-stream, after word 10
    configure(0, -1);
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 0, 0, 1'b0);
    void'(stream_at(result + 2, 0, 0, 1'b0));
    reset_engine(result + 2 + STREAM_DELAY + 10, RESET_CYCLES);
    addrs = '{LOCAL_ESTATUS, LOCAL_ITIME, LOCAL_CODE};
    read_list(addrs);

    // A read cut by the reset returns nothing
    at = u_stimulus.pulse_free(cycle + 6) - 4;
    write_at(at, LOCAL_NORM, 32'h0000_0033);
    read_at(at + 4, LOCAL_NORM);
    reset_engine(at + 6, RESET_CYCLES);
    wait_for(cycle + 10);

    // Decoding again after the resets
    configure(0, -1);
    decode_one(7, 0, 1'b0, '0, 1'b1, itime_of(0), 3);
  endtask

  // March C- over every word of every macro, the fail bits read from
  // ESTATUS, then a decode. With a faulty macro the second program, which
  // a stuck-at-one read bit passes, shows that the clear works and that
  // ECLEAR and the decode leave BIST_FAIL alone.
  task automatic test_mbist();
    march_element_t elements [$];
    march_element_t ones [$];
    string          fault_macro;
    string          fault_kind;
    logic [7:0]     fails;
    int             bit_number;
    logic [8:0]     addrs [$];

    fails = 8'h00;
    fault_kind = "stuck";
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      void'($value$plusargs("fault_kind=%s", fault_kind));
      case (fault_macro)
        "u_post_0": bit_number = 0;
        "u_post_1": bit_number = 1;
        "u_post_2": bit_number = 2;
        "u_post_3": bit_number = 3;
        "u_msg_0":  bit_number = 4;
        "u_msg_1":  bit_number = 5;
        "u_msg_2":  bit_number = 6;
        "u_sched":  bit_number = 7;
        "u_macro":  bit_number = 8;
        default: begin
          fail($sformatf("unknown macro %s", fault_macro));
          bit_number = 0;
        end
      endcase
      // Every macro model sits at u_macro inside its wrapper
      if (bit_number == 8)
        fails = 8'hFF;
      else
        fails[bit_number] = 1'b1;
      note($sformatf("fault %s in %s, BIST_FAIL %02h expected", fault_kind, fault_macro, fails));
    end

    march_c_minus(elements);
    run_march(elements, fails);

    if (fails != 8'h00) begin
      write_at(cycle + 2, LOCAL_ECLEAR, 32'h0000_0001);
      wait_for(cycle + 4);
      read_registers();
      if (fault_kind != "write_disturb") begin
        ones = '{'{descending: 1'b0, count: 2'd0, writes: 4'b0001, values: 4'b0001},
                 '{descending: 1'b1, count: 2'd0, writes: 4'b0000, values: 4'b0001}};
        run_march(ones, 8'h00);
        run_march(elements, fails);
      end
    end

    if (fails == 8'h00) begin
      load_case("cols13", -1);
      configure(5, -1);
      decode_one(0, 5, 1'b0, estatus_copy, 1'b1, itime_of(5), 4);
    end

    // A reset clears the fail bits
    reset_engine(cycle + 2, RESET_CYCLES);
    addrs = '{LOCAL_ESTATUS};
    read_list(addrs);
  endtask

  // ==========================================================================
  // Port rules at their limits
  // ==========================================================================

  // Value that the loaded case writes to an engine-local address
  function automatic logic [31:0] case_value(input int engine, input logic [8:0] addr);
    logic [47:0] line;
    for (int k = 0; k < ENGINE_WORDS; k++) begin
      line = config_lines[1 + ENGINE_WORDS * engine + k];
      if (line[47:32] == 16'h1000 + 16'h200 * 16'(engine) + 16'(addr))
        return line[31:0];
    end
    fail($sformatf("case %s: no word for local address %03h of engine %0d", case_name, addr, engine));
    return '0;
  endfunction

  // One BIST cycle with bist_mode high
  function automatic void bist_at(input longint at, input logic we, input logic re, input int waddr,
                                  input int raddr, input logic wdata, input logic rexp,
                                  input logic clear = 1'b0);
    u_stimulus.add_bist(at, '{mode: 1'b1, we: we, re: re, waddr: 8'(waddr), raddr: 8'(raddr),
                              wdata: wdata, rexp: rexp, clear: clear});
  endfunction

  task automatic section(input string name);
    u_monitor.label = {name, ": "};
    note(name);
  endtask

  // Configuration accesses on the edges of decodes and streams, a stream
  // at its latest start, and a slot right after BIST
  task automatic rules_slots();
    localparam int ENGINE = 2;
    logic [31:0] own_norm;
    logic [31:0] entry_zero;
    longint      start;
    longint      result;
    longint      go;

    load_case("cols13", -1);
    own_norm   = case_value(ENGINE, LOCAL_NORM);
    entry_zero = case_value(ENGINE, 9'h000);

    // NORM and schedule entry 0 written in cycles T - 3 and T - 2 over
    // wrong values, a read in the first cycle after the decode, and a
    // write in the first cycle after the stream
    section("writes in cycles T - 3 and T - 2, accesses in cycles T + 2,194 and G + 36");
    configure(ENGINE, 'h29);
    write_at(cycle + 2, 9'h000, 32'h0);
    start = cycle + PULSE_SPACING;
    write_at(start - 3, 9'h000, entry_zero);
    write_at(start - 2, LOCAL_NORM, own_norm);
    result = decode_at(start, 1, ENGINE, 1'b0);
    itime_copy = itime_of(ENGINE);
    read_at(result, LOCAL_ITIME);
    go = result + PULSE_SPACING;
    void'(stream_at(go, 1, ENGINE, 1'b0));
    write_at(go + 36, LOCAL_NORM, 32'h0000_00A5);
    read_at(go + 40, LOCAL_NORM);
    read_at(go + 47, LOCAL_ITIME);
    write_at(go + 48, LOCAL_NORM, own_norm);
    wait_for(go + 56);

    // A read in cycle T - 2 with its data inside the decode, and two
    // windows back to back, the first streamed in cycle T + 92 of the second
    section("read in cycle T - 2, stream in cycle T + 92 of the next slot");
    start = u_stimulus.pulse_free(cycle + PULSE_SPACING);
    read_at(start - 2, LOCAL_CODE);
    void'(decode_at(start, 3, ENGINE, 1'b0));
    result = decode_at(start + SLOT_CYCLES, 5, ENGINE, 1'b0);
    void'(stream_at(start + SLOT_CYCLES + 92, 3, ENGINE, 1'b0));
    go = result + 5;
    void'(stream_at(go, 5, ENGINE, 1'b0));
    wait_for(go + 36);

    // BIST reads a schedule word and clears its fail bit three cycles
    // later, and the slot starts in the first cycle with bist_mode low
    section("slot_start in the first cycle after BIST");
    go = cycle + 2;
    bist_at(go, 1'b0, 1'b1, 0, 200, 1'b0, 1'b0);
    bist_at(go + 1, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(go + 2, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(go + 3, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
    start  = go + 4;
    result = decode_at(start, 7, ENGINE, 1'b0);
    go = result + 4;
    void'(stream_at(go, 7, ENGINE, 1'b0));
    wait_for(go + 36);
    estatus_copy = '0;
    read_registers();
  endtask

  // Reset next to a write, a read and a result
  task automatic rules_resets();
    localparam int ENGINE = 2;
    longint      at;
    longint      start;
    longint      result;
    logic [31:0] kept;
    logic [8:0]  addrs [$];

    section("schedule writes in cycles R - 1 and R");
    at = cycle + 10;
    kept = schedule_copy[8'hC1];
    write_at(at - 1, 9'h0C0, 32'h6B1D_35E2);
    u_stimulus.add_write(at, 1'b1, 9'h0C1, ~kept);
    reset_engine(at, RESET_CYCLES);
    wait_for(cycle + 2);
    addrs = '{9'h0C0, 9'h0C1};
    read_list(addrs);

    section("read data due in cycle R + 2");
    at = u_stimulus.pulse_free(cycle + 2);
    read_at(at, 9'h0C0);
    reset_engine(at + 4, RESET_CYCLES);
    wait_for(cycle + 2);

    section("result due in cycle R + 2");
    configure(ENGINE, -1);
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 0, ENGINE, 1'b0);
    reset_engine(result - 2, RESET_CYCLES);
    wait_for(cycle + 2);

    section("decode after the resets");
    configure(ENGINE, -1);
    decode_one(2, ENGINE, 1'b0, '0, 1'b1, itime_of(ENGINE), 4);
  endtask

  // Configuration reads and writes at their closest spacing
  task automatic rules_configuration();
    longint at;

    section("read in the cycle after a write");
    at = u_stimulus.pulse_free(cycle + 2);
    write_at(at, LOCAL_NORM, 32'h0000_003C);
    read_at(at + 1, LOCAL_NORM);
    write_at(at + 8, 9'h0A5, 32'hC3A5_0F96);
    read_at(at + 9, 9'h0A5);
    wait_for(at + 17);

    section("writes in the six cycles after a read");
    at = u_stimulus.pulse_free(cycle + 2);
    read_at(at, LOCAL_NORM);
    for (int k = 1; k <= 6; k++)
      write_at(at + k, LOCAL_NORM, 32'(8'h11 * k));
    read_at(at + 7, 9'h0A5);
    for (int k = 1; k <= 6; k++)
      write_at(at + 7 + k, 9'h0A5, 32'h0101_0101 * k);
    read_at(at + 14, LOCAL_NORM);
    read_at(at + 21, 9'h0A5);
    wait_for(at + 28);

    section("reads seven cycles apart");
    at = u_stimulus.pulse_free(cycle + 2);
    foreach (schedule_copy[k]) begin
      if (k % 37 == 5)
        write_at(at++, 9'(k), {8'(k), ~8'(k), 8'(k) ^ 8'h3C, 8'hA5});
    end
    at++;
    read_at(at, LOCAL_CODE);
    for (int k = 1; k < 8; k++)
      read_at(at + 7 * k, 9'(37 * k + 5 - 37));
    read_at(at + 56, LOCAL_NORM);
    wait_for(at + 64);
  endtask

  // BIST inputs, fail bit timing and bist_clear at their limits. The
  // schedule words that BIST overwrites are not decoded again.
  task automatic rules_bist();
    longint     at;
    logic [8:0] addrs [$];

    section("BIST operations with bist_mode low");
    at = u_stimulus.pulse_free(cycle + 2);
    bist_at(at, 1'b1, 1'b0, 9, 0, 1'b0, 1'b0, 1'b1);
    u_stimulus.add_bist(at + 1, '{mode: 1'b0, we: 1'b1, re: 1'b1, waddr: 8'd9, raddr: 8'd9,
                                  wdata: 1'b1, rexp: 1'b1, clear: 1'b0});
    u_stimulus.add_bist(at + 2, '{mode: 1'b0, we: 1'b1, re: 1'b0, waddr: 8'd9, raddr: 8'd0,
                                  wdata: 1'b1, rexp: 1'b0, clear: 1'b0});
    bist_at(at + 5, 1'b0, 1'b1, 0, 9, 1'b0, 1'b0);
    estatus_copy = '0;
    read_at(at + 6, LOCAL_ESTATUS);

    // A schedule word write right after the read, seen by BIST in that
    // macro alone
    write_at(at + 7, 9'h009, 32'hFFFF_FFFF);
    bist_at(at + 13, 1'b0, 1'b1, 0, 9, 1'b0, 1'b0);
    estatus_copy = 32'h0000_8000;
    read_at(at + 17, LOCAL_ESTATUS);
    wait_for(at + 24);

    section("ESTATUS read in cycle B + 4");
    at = cycle + 2;
    bist_at(at, 1'b1, 1'b0, 5, 0, 1'b0, 1'b0, 1'b1);
    bist_at(at + 3, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    estatus_copy = 32'h0000_FF00;
    read_at(at + 7, LOCAL_ESTATUS);
    wait_for(at + 14);

    section("bist_clear with bist_mode low, the read in cycle K - 3");
    at = cycle + 2;
    bist_at(at, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    u_stimulus.add_bist(at + 3, '{mode: 1'b0, clear: 1'b1, default: '0});
    estatus_copy = '0;
    read_at(at + 4, LOCAL_ESTATUS);
    wait_for(at + 11);

    section("bist_clear with bist_mode low, the read in cycle K - 2");
    at = cycle + 2;
    bist_at(at, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    u_stimulus.add_bist(at + 2, '{mode: 1'b0, clear: 1'b1, default: '0});
    estatus_copy = 32'h0000_FF00;
    read_at(at + 4, LOCAL_ESTATUS);
    wait_for(at + 11);

    section("bist_clear with bist_mode high, the read in cycle K - 3");
    at = cycle + 2;
    bist_at(at, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    bist_at(at + 1, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(at + 2, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(at + 3, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
    estatus_copy = '0;
    read_at(at + 4, LOCAL_ESTATUS);
    wait_for(at + 11);

    section("bist_clear with bist_mode high, the read in cycle K - 2");
    at = cycle + 2;
    bist_at(at, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    bist_at(at + 1, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(at + 2, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
    estatus_copy = 32'h0000_FF00;
    read_at(at + 4, LOCAL_ESTATUS);
    wait_for(at + 11);

    // The two-port macros compare the read. The schedule macro makes the
    // write alone, which the read three cycles later shows.
    section("BIST read and write in one cycle");
    at = cycle + 2;
    u_stimulus.add_bist(at, '{mode: 1'b0, clear: 1'b1, default: '0});
    bist_at(at + 1, 1'b1, 1'b0, 7, 0, 1'b0, 1'b0);
    bist_at(at + 2, 1'b1, 1'b0, 8, 0, 1'b0, 1'b0);
    bist_at(at + 5, 1'b1, 1'b1, 8, 7, 1'b1, 1'b1);
    bist_at(at + 8, 1'b0, 1'b1, 0, 8, 1'b0, 1'b1);
    estatus_copy = 32'h0000_7F00;
    read_at(at + 12, LOCAL_ESTATUS);
    wait_for(at + 19);

    // A failing read in the last cycle whose inputs are taken, after a
    // passing read of the same zeros. After the reset every fail bit reads
    // as zero, the cut read's included (interface specification, section
    // 2.3).
    section("failing BIST read in cycle R - 1");
    at = cycle + 2;
    u_stimulus.add_bist(at, '{mode: 1'b0, clear: 1'b1, default: '0});
    bist_at(at + 1, 1'b1, 1'b0, 5, 0, 1'b0, 1'b0);
    bist_at(at + 4, 1'b0, 1'b1, 0, 5, 1'b0, 1'b0);
    bist_at(at + 8, 1'b0, 1'b1, 0, 5, 1'b0, 1'b1);
    reset_engine(at + 9, RESET_CYCLES);
    wait_for(cycle + 2);
    addrs = '{LOCAL_ESTATUS};
    read_list(addrs);
  endtask

  task automatic test_rules();
    test_registers();
    rules_configuration();
    rules_slots();
    rules_resets();
    rules_bist();
    section("end");
  endtask

  // A correction streamed twice, and streamed right after BIST reads. Word
  // 31 of both posterior banks is first set to ones by BIST, beyond NCOLS,
  // so that a word left over from another read shows.
  task automatic test_streams();
    localparam int ENGINE = 2;
    longint start;
    longint result;
    longint go;

    load_case("cols13", -1);
    start = cycle + 2;
    bist_at(start, 1'b1, 1'b0, 31, 0, 1'b1, 1'b0);
    bist_at(start + 1, 1'b1, 1'b0, 63, 0, 1'b1, 1'b0);
    wait_for(start + 4);
    configure(ENGINE, -1);

    section("second stream_go 40 cycles after the first");
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 0, ENGINE, 1'b0);
    go = result + 4;
    void'(stream_at(go, 0, ENGINE, 1'b0));
    void'(stream_at(go + PULSE_SPACING, 0, ENGINE, 1'b0));
    wait_for(go + PULSE_SPACING + 36);

    // The reads' fail bits are cleared three cycles after the last read
    section("stream_go in the first cycle after BIST reads");
    start  = cycle + PULSE_SPACING;
    result = decode_at(start, 2, ENGINE, 1'b0);
    bist_at(result + 1, 1'b0, 1'b1, 0, 31, 1'b0, 1'b1);
    bist_at(result + 2, 1'b0, 1'b1, 0, 63, 1'b0, 1'b1);
    bist_at(result + 3, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(result + 4, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0);
    bist_at(result + 5, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
    go = result + 6;
    void'(stream_at(go, 2, ENGINE, 1'b0));
    wait_for(go + 36);
    estatus_copy = '0;
    itime_copy   = itime_of(ENGINE);
    read_registers();
    section("end");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_run();
    int total;

    total = errors + u_monitor.errors + u_stimulus.rule_errors;
    note($sformatf("%0d results and %0d words checked", u_monitor.result_count, u_monitor.word_count));
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask

  initial begin
    power_on();
    case (test_name)
      "workload":  test_workload();
      "codes":     test_codes();
      "hazards":   test_hazards();
      "overrun":   test_overrun();
      "registers": test_registers();
      "resets":    test_resets();
      "mbist":     test_mbist();
      "rules":     test_rules();
      "streams":   test_streams();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_for(cycle + 8);
    if (u_monitor.pending() != 0)
      fail($sformatf("%0d expected outputs never came due", u_monitor.pending()));
    finish_run();
  end

endmodule
