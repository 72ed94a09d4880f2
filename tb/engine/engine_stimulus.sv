// ==========================================================================
// engine_stimulus.sv : cycle-scheduled inputs of the engine partition
// ==========================================================================

`timescale 1ns/1ps

module engine_stimulus (
  input  logic        clk,
  input  longint      cycle,

  output logic        slot_start,
  output logic        rep_valid,
  output logic [4:0]  rep_index,
  output logic [31:0] rep_data,

  output logic        cfg_sel,
  output logic        cfg_we,
  output logic        cfg_re,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  output logic        bist_mode,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_waddr,
  output logic [7:0]  bist_raddr,
  output logic        bist_wdata,
  output logic        bist_rexp,
  output logic        bist_clear,

  output logic        stream_go
);

  // ==========================================================================
  // Scheduled events
  // ==========================================================================

  typedef struct packed {
    logic        sel;
    logic        we;
    logic        re;
    logic [8:0]  addr;
    logic [31:0] wdata;
  } config_event_t;

  typedef struct packed {
    logic        mode;
    logic        we;
    logic        re;
    logic [7:0]  waddr;
    logic [7:0]  raddr;
    logic        wdata;
    logic        rexp;
    logic        clear;
  } bist_event_t;

  bit            slot_events   [longint];
  logic [36:0]   replay_events [longint];
  config_event_t config_events [longint];
  bist_event_t   bist_events   [longint];
  bit            stream_events [longint];

  // Fields that the port rules leave open are driven with noise, except in
  // the workload, whose activity should look like the top's
  bit          noise = 1'b1;
  int unsigned noise_state = 32'h2545_F491;
  int          rule_errors = 0;

  // Cycles of every cfg_re and stream_go, for their spacing rules, and
  // the decodes and streams that configuration accesses and BIST must keep
  // out of
  longint pulses [$];
  bit     pulse_is_read [$];
  longint decode_starts [$];
  longint decode_ends [$];
  longint stream_starts [$];

  // Inputs offered while rst_n is low are no transfers of the top's
  bit in_reset = 1'b0;

  function automatic logic [31:0] random_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic void seed_noise(input int unsigned seed);
    noise_state = 32'h2545_F491 ^ (seed * 32'h0001_0003);
    if (noise_state == 0)
      noise_state = 1;
  endfunction

  function automatic void rule_broken(input string message);
    rule_errors++;
    $display("BENCH FAIL t=%0t: bench broke a port rule: %s", $realtime, message);
  endfunction

  // First cycle from at on that keeps the 40-cycle rule against every
  // pulse already scheduled
  function automatic longint pulse_free(input longint at);
    longint free;
    bit     moved;
    free = at;
    do begin
      moved = 1'b0;
      foreach (pulses[i]) begin
        if (pulses[i] + 40 > free && pulses[i] < free + 40) begin
          free  = pulses[i] + 40;
          moved = 1'b1;
        end
      end
    end while (moved);
    return free;
  endfunction

  // A read may follow a read once its data has come (7 cycles); every
  // other pair of cfg_re and stream_go keeps 40 cycles
  function automatic void add_pulse(input longint at, input string what);
    int spacing;
    bit is_read;
    if (in_reset)
      return;
    is_read = what == "cfg_re";
    foreach (pulses[i]) begin
      spacing = (is_read && pulse_is_read[i]) ? 7 : 40;
      if (pulses[i] > at - spacing && pulses[i] < at + spacing)
        rule_broken($sformatf("%s in cycle %0d within %0d cycles of cycle %0d", what, at, spacing,
                              pulses[i]));
    end
    pulses.push_back(at);
    pulse_is_read.push_back(is_read);
  endfunction

  // A configuration access only in idle and no later than two cycles
  // before a slot, and a stream start no later than 92 cycles into a slot,
  // so that its last word leaves before the slot's first posterior read
  function automatic void check_idle(input longint at, input string what);
    if (in_reset)
      return;
    foreach (decode_starts[i]) begin
      if (at >= decode_starts[i] - 1 && at <= decode_ends[i])
        rule_broken($sformatf("%s in cycle %0d, after cycle T - 2 or during the decode from cycle T = %0d",
                              what, at, decode_starts[i]));
    end
    foreach (stream_starts[i]) begin
      if (at >= stream_starts[i] && at <= stream_starts[i] + 35)
        rule_broken($sformatf("%s in cycle %0d during the stream from cycle %0d", what, at,
                              stream_starts[i]));
    end
  endfunction

  function automatic void check_stream(input longint at);
    if (in_reset)
      return;
    foreach (decode_starts[i]) begin
      if (at > decode_starts[i] + 92 && at <= decode_ends[i])
        rule_broken($sformatf("stream_go in cycle %0d during the decode from cycle %0d", at,
                              decode_starts[i]));
    end
  endfunction

  // ==========================================================================
  // Scheduling
  // ==========================================================================

  // Block m with rep_valid in cycle start + 4m, slot_start with block 0
  function automatic void add_window(input longint start, input logic [31:0] blocks [32]);
    if (config_events.exists(start - 1) && config_events[start - 1].sel)
      rule_broken($sformatf("slot_start in cycle %0d right after a configuration access", start));
    slot_events[start] = 1'b1;
    decode_starts.push_back(start);
    decode_ends.push_back(start + 2193);
    for (int m = 0; m < 32; m++)
      replay_events[start + 4 * m] = {5'(m), blocks[m]};
  endfunction

  function automatic void add_slot_alone(input longint at);
    slot_events[at] = 1'b1;
  endfunction

  function automatic void add_write(input longint at, input logic sel, input logic [8:0] addr,
                                    input logic [31:0] data);
    if (sel)
      check_idle(at, "configuration write");
    config_events[at] = '{sel: sel, we: 1'b1, re: 1'b0, addr: addr, wdata: data};
  endfunction

  function automatic void add_read(input longint at, input logic sel, input logic [8:0] addr);
    add_pulse(at, "cfg_re");
    check_idle(at, "cfg_re");
    config_events[at] = '{sel: sel, we: 1'b0, re: 1'b1, addr: addr, wdata: random_word()};
  endfunction

  function automatic void add_stream(input longint at);
    add_pulse(at, "stream_go");
    check_stream(at);
    if (!in_reset)
      stream_starts.push_back(at);
    stream_events[at] = 1'b1;
  endfunction

  // BIST mode only in idle, with no read due and no schedule word access
  function automatic void add_bist(input longint at, input bist_event_t fields);
    if (fields.mode && !in_reset) begin
      foreach (decode_starts[i]) begin
        if (at >= decode_starts[i] && at <= decode_ends[i])
          rule_broken($sformatf("bist_mode in cycle %0d during the decode from cycle %0d", at,
                                decode_starts[i]));
      end
      foreach (stream_starts[i]) begin
        if (at >= stream_starts[i] && at <= stream_starts[i] + 35)
          rule_broken($sformatf("bist_mode in cycle %0d during the stream from cycle %0d", at,
                                stream_starts[i]));
      end
      foreach (pulses[i]) begin
        if (pulse_is_read[i] && pulses[i] <= at && pulses[i] + 6 >= at)
          rule_broken($sformatf("bist_mode in cycle %0d while the read of cycle %0d is due", at, pulses[i]));
      end
      if (config_events.exists(at) && config_events[at].sel && config_events[at].addr < 9'h100)
        rule_broken($sformatf("bist_mode in cycle %0d with a schedule word access", at));
    end
    bist_events[at] = fields;
  endfunction

  // Drops every event from cycle at on, as a reset of the top would, and
  // ends the decodes and streams in flight
  function automatic void cancel_from(input longint at);
    longint key;
    longint keys [$];
    foreach (decode_ends[i]) if (decode_ends[i] >= at) decode_ends[i] = at - 1;
    foreach (stream_starts[i]) if (stream_starts[i] + 35 >= at) stream_starts[i] = at - 36;
    foreach (slot_events[key])   if (key >= at) keys.push_back(key);
    foreach (keys[i]) slot_events.delete(keys[i]);
    keys.delete();
    foreach (replay_events[key]) if (key >= at) keys.push_back(key);
    foreach (keys[i]) replay_events.delete(keys[i]);
    keys.delete();
    foreach (config_events[key]) if (key >= at) keys.push_back(key);
    foreach (keys[i]) config_events.delete(keys[i]);
    keys.delete();
    foreach (bist_events[key])   if (key >= at) keys.push_back(key);
    foreach (keys[i]) bist_events.delete(keys[i]);
    keys.delete();
    foreach (stream_events[key]) if (key >= at) keys.push_back(key);
    foreach (keys[i]) stream_events.delete(keys[i]);
  endfunction

  // ==========================================================================
  // Drive on falling edges
  // ==========================================================================

  initial begin
    slot_start = 1'b0;
    rep_valid  = 1'b0;
    rep_index  = '0;
    rep_data   = '0;
    cfg_sel    = 1'b0;
    cfg_we     = 1'b0;
    cfg_re     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    bist_mode  = 1'b0;
    bist_we    = 1'b0;
    bist_re    = 1'b0;
    bist_waddr = '0;
    bist_raddr = '0;
    bist_wdata = 1'b0;
    bist_rexp  = 1'b0;
    bist_clear = 1'b0;
    stream_go  = 1'b0;
  end

  always @(negedge clk) begin
    logic [31:0] filler;

    // Slot and replay
    slot_start = slot_events.exists(cycle);
    slot_events.delete(cycle);
    if (replay_events.exists(cycle)) begin
      rep_valid = 1'b1;
      rep_index = replay_events[cycle][36:32];
      rep_data  = replay_events[cycle][31:0];
      replay_events.delete(cycle);
    end else begin
      rep_valid = 1'b0;
      if (noise) begin
        filler    = random_word();
        rep_index = filler[4:0];
        rep_data  = random_word();
      end
    end

    // Configuration bus
    if (config_events.exists(cycle)) begin
      cfg_sel   = config_events[cycle].sel;
      cfg_we    = config_events[cycle].we;
      cfg_re    = config_events[cycle].re;
      cfg_addr  = config_events[cycle].addr;
      cfg_wdata = config_events[cycle].wdata;
      config_events.delete(cycle);
    end else begin
      cfg_we = 1'b0;
      cfg_re = 1'b0;
      if (noise) begin
        filler    = random_word();
        cfg_sel   = filler[9];
        cfg_addr  = filler[8:0];
        cfg_wdata = random_word();
      end else begin
        cfg_sel = 1'b0;
      end
    end

    // BIST bus
    if (bist_events.exists(cycle)) begin
      bist_mode  = bist_events[cycle].mode;
      bist_we    = bist_events[cycle].we;
      bist_re    = bist_events[cycle].re;
      bist_waddr = bist_events[cycle].waddr;
      bist_raddr = bist_events[cycle].raddr;
      bist_wdata = bist_events[cycle].wdata;
      bist_rexp  = bist_events[cycle].rexp;
      bist_clear = bist_events[cycle].clear;
      bist_events.delete(cycle);
    end else begin
      bist_mode  = 1'b0;
      bist_we    = 1'b0;
      bist_re    = 1'b0;
      bist_clear = 1'b0;
      if (noise) begin
        filler     = random_word();
        bist_waddr = filler[7:0];
        bist_raddr = filler[15:8];
        bist_wdata = filler[16];
        bist_rexp  = filler[17];
        bist_we    = filler[18];
        bist_re    = filler[19];
      end
    end

    // Stream start
    stream_go = stream_events.exists(cycle);
    stream_events.delete(cycle);
  end

endmodule
