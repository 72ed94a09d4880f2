// ==========================================================================
// syndrome_driver.sv : syndrome stream driver and window framing tracker
// ==========================================================================

`timescale 1ns/1ps

module syndrome_driver (
  input  logic        clk,
  input  longint      cycle,
  output logic        syn_valid = 1'b0,
  output logic [63:0] syn_data = 64'h0,
  output logic        syn_last = 1'b0,
  input  logic        syn_ready
);

  localparam int READY_WAIT = 400000;

  int errors = 0;

  // Framing state as the block must see it
  int length      = 16;
  bit discarding  = 1'b1;
  int count       = 0;
  bit frame_error = 1'b0;

  int words_taken      = 0;
  int windows_accepted = 0;
  int windows_dropped  = 0;

  // Accepted windows, {tag, cycle of the edge that took the last word}
  logic [95:0] accepted [$];
  longint      last_taken_cycle = 0;

  // Slot starts follow the last words by a fixed delay, so the interval
  // between accepted windows is the interval between slots
  localparam int SLOT_CYCLES = 2200;

  longint previous_accept = -1;
  longint min_interval    = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t syndrome: %s", $realtime, message);
  endfunction

  // After every core reset the block cannot know where a window starts, so
  // it drops words up to and including the next syn_last.
  function automatic void core_reset();
    discarding = 1'b1;
    count      = 0;
  endfunction

  function automatic void track(input logic last, input int tag);
    words_taken++;
    if (discarding) begin
      frame_error = 1'b1;
      if (last) begin
        discarding = 1'b0;
        windows_dropped++;
      end
    end else if (last && count == length - 1) begin
      accepted.push_back({32'(tag), 64'(last_taken_cycle)});
      if (previous_accept >= 0) begin
        if (last_taken_cycle - previous_accept < SLOT_CYCLES)
          fail($sformatf("slots %0d cycles apart", last_taken_cycle - previous_accept));
        if (last_taken_cycle - previous_accept < min_interval)
          min_interval = last_taken_cycle - previous_accept;
      end
      previous_accept = last_taken_cycle;
      windows_accepted++;
      count = 0;
    end else if (last) begin
      frame_error = 1'b1;
      windows_dropped++;
      count = 0;
    end else if (count == length - 1) begin
      frame_error = 1'b1;
      discarding  = 1'b1;
      count       = 0;
    end else begin
      count++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Word process
  // --------------------------------------------------------------------------

  // Words are queued by the bench and sent in order by one process:
  // {stop, tag, gap, last, data}
  logic [128:0] words [$];
  int           queued = 0;
  int           sent   = 0;

  // Inputs change on the falling edge. A word presented with syn_ready high
  // at that edge is taken by the next rising edge, which is cycle + 1. The
  // bench never asserts rst_n in that half cycle. syn_valid falls as soon as
  // no word is queued, so that no word is taken twice.
  always begin : word_process
    logic [128:0] word;
    int           waited;

    @(negedge clk);
    if (words.size() == 0) begin
      syn_valid <= 1'b0;
      syn_last  <= 1'b0;
    end else begin
      word = words.pop_front();
      if (word[128]) begin
        syn_valid <= 1'b0;
        syn_data  <= 64'h0;
        syn_last  <= 1'b0;
      end else begin
        if (word[95:65] != 0) begin
          syn_valid <= 1'b0;
          syn_last  <= 1'b0;
          repeat (int'(word[95:65])) @(negedge clk);
        end
        syn_valid <= 1'b1;
        syn_data  <= word[63:0];
        syn_last  <= word[64];
        waited = 0;
        while (!syn_ready && waited < READY_WAIT) begin
          @(negedge clk);
          waited++;
        end
        if (waited == READY_WAIT) begin
          fail("syn_ready stayed low");
        end else begin
          last_taken_cycle = cycle + 1;
          track(word[64], int'(word[127:96]));
        end
      end
      sent++;
    end
  end

  // Queues one word; gap is the number of cycles with syn_valid low first
  function automatic void send_word(input logic [63:0] data, input logic last, input int gap, input int tag);
    words.push_back({1'b0, 32'(tag), 31'(gap), last, data});
    queued++;
  endfunction

  function automatic void stop();
    words.push_back({1'b1, 32'h0, 31'h0, 1'b0, 64'h0});
    queued++;
  endfunction

  // Waits until every queued word has been taken
  task automatic wait_sent();
    wait (sent == queued);
  endtask

endmodule
