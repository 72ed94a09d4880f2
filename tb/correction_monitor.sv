// ==========================================================================
// correction_monitor.sv : correction stream receiver and shape checks
// ==========================================================================

`timescale 1ns/1ps

module correction_monitor (
  input  logic        clk,
  input  longint      cycle,
  input  logic        corr_valid,
  input  logic [31:0] corr_data,
  input  logic        corr_last,
  input  logic        corr_ok
);

  int errors = 0;

  // Set by the bench while corr_valid must stay low (reset, BIST)
  bit quiet = 1'b0;

  // Set by the bench once reset has acted, since power-up values of the
  // outputs carry no meaning
  bit armed = 1'b0;

  // Completed streams: words 0 to 31, then {corr_ok, cycle of corr_last}
  logic [31:0] words [32];
  logic [31:0] stream_words [$];
  logic [64:0] stream_info [$];
  int          position = 0;
  logic        stream_ok = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t corrections: %s", $realtime, message);
  endfunction

  // A stream cut by a core reset is dropped
  function automatic void cut();
    position = 0;
  endfunction

  always @(negedge clk) begin
    if (!armed) begin
      position = 0;
    end else begin
      if (quiet && corr_valid)
        fail("corr_valid high while it must be held low");
      if (corr_valid) begin
        if (position == 0)
          stream_ok = corr_ok;
        else if (corr_ok != stream_ok)
          fail($sformatf("corr_ok changed within a window at word %0d", position));
        if (corr_last != (position == 31))
          fail($sformatf("corr_last %0b on word %0d", corr_last, position));
        words[position] = corr_data;
        position++;
        if (position == 32) begin
          for (int c = 0; c < 32; c++)
            stream_words.push_back(words[c]);
          stream_info.push_back({stream_ok, 64'(cycle)});
          position = 0;
        end
      end else if (position != 0) begin
        fail($sformatf("corr_valid fell after %0d words", position));
        position = 0;
      end
    end
  end

endmodule
