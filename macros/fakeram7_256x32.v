// ============================================================================
// fakeram7_256x32.v : simulation model of the 256x32 single-port macro
// ============================================================================

// One access a cycle: a write when ce_in and we_in are high, a read when
// ce_in is high and we_in low. rd_out holds through writes and idle cycles.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [31:0] rd_out;
  input       [7:0]  addr_in;
  input              we_in;
  input       [31:0] wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] memory [0:255];
  reg        stuck_bit;

  // ==========================================================================
  // Fault hook
  // ==========================================================================

  // Bit 0 of every read word is stuck at 1 when both plusargs are given and
  // both strings occur in this instance's path.
  function contains;
    input [8*256-1:0] text;
    input [8*64-1:0]  pattern;
    integer text_length;
    integer pattern_length;
    integer offset;
    integer index;
    reg     match;
    begin
      text_length = 0;
      for (index = 0; index < 256; index = index + 1)
        if (text[8*index +: 8] != 8'd0)
          text_length = index + 1;
      pattern_length = 0;
      for (index = 0; index < 64; index = index + 1)
        if (pattern[8*index +: 8] != 8'd0)
          pattern_length = index + 1;
      contains = 1'b0;
      if (pattern_length > 0)
        for (offset = 0; offset + pattern_length <= text_length; offset = offset + 1) begin
          match = 1'b1;
          for (index = 0; index < pattern_length; index = index + 1)
            if (text[8*(offset + index) +: 8] != pattern[8*index +: 8])
              match = 1'b0;
          if (match)
            contains = 1'b1;
        end
    end
  endfunction

  initial begin : fault_hook
    reg [8*256-1:0] path;
    reg [8*64-1:0]  engine_name;
    reg [8*64-1:0]  macro_name;
    stuck_bit   = 1'b0;
    path        = 0;
    engine_name = 0;
    macro_name  = 0;
    if ($value$plusargs("fault_engine=%s", engine_name) &&
        $value$plusargs("fault_macro=%s", macro_name)) begin
      $sformat(path, "%m");
      stuck_bit = contains(path, engine_name) && contains(path, macro_name);
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in] | {31'd0, stuck_bit};
    end

endmodule
