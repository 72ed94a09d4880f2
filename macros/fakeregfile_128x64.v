// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 two-port macro
// ============================================================================

// Read during write: a read of the address written in the same cycle returns
// the old word. The read data holds while ren_in is low.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg  [63:0] rdata_out;
  input       [6:0]  raddr_in;
  input              ren_in;
  input              rclk;
  input       [63:0] wdata_in;
  input       [6:0]  waddr_in;
  input              wen_in;
  input       [63:0] wmask_in;
  input              wclk;

  reg [63:0] memory [0:127];
  reg        stuck_bit;
  reg        disturb_bit;

  // ==========================================================================
  // Fault hook
  // ==========================================================================

  // Bit 0 of every read word is stuck at 1 when both plusargs are given and
  // both strings occur in this instance's path. With +fault_kind=write_disturb
  // bit 0 is instead inverted on reads made while the write port writes, a
  // fault that only a test using both ports in one cycle can see.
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
    disturb_bit = 1'b0;
    path        = 0;
    engine_name = 0;
    macro_name  = 0;
    if ($value$plusargs("fault_engine=%s", engine_name) &&
        $value$plusargs("fault_macro=%s", macro_name)) begin
      $sformat(path, "%m");
      stuck_bit = contains(path, engine_name) && contains(path, macro_name);
    end
    disturb_bit = stuck_bit && $test$plusargs("fault_kind=write_disturb");
    if (disturb_bit)
      stuck_bit = 1'b0;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= (memory[raddr_in] | {63'd0, stuck_bit}) ^ {63'd0, disturb_bit & wen_in};

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
