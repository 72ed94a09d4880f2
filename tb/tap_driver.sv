// ==========================================================================
// tap_driver.sv : IEEE 1149.1 TAP driver
// ==========================================================================

`timescale 1ns/1ps

module tap_driver (
  input  logic tck,
  output logic tms = 1'b1,
  output logic tdi = 1'b0,
  input  logic tdo
);

  localparam int DR_MAX = 128;

  // Request kinds served by the TAP process
  localparam logic [2:0] DO_IR    = 3'd0;
  localparam logic [2:0] DO_DR    = 3'd1;
  localparam logic [2:0] DO_RESET = 3'd2;
  localparam logic [2:0] DO_LEAVE = 3'd3;

  int errors = 0;

  // Set while trst_n is low, so that a scan cut by the reset ends at once
  bit abort = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t tap: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // TAP process
  // --------------------------------------------------------------------------

  // TMS and TDI change on the falling edge; TDO is read on the rising edge
  // that follows the falling edge on which it changed.
  task automatic step(input logic tms_value);
    if (abort)
      return;
    @(negedge tck);
    tms <= tms_value;
    tdi <= 1'b0;
    @(posedge tck);
  endtask

  // A scan with pause_at above 0 leaves Shift after that many bits and
  // returns through Exit1, Pause (two cycles) and Exit2.
  task automatic shift(input int length, input logic [DR_MAX-1:0] value,
                       input int pause_at, output logic [DR_MAX-1:0] captured);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tms <= (i == length - 1) || (i == pause_at - 1);
      tdi <= value[i];
      @(posedge tck);
      captured[i] = tdo;
      if (i == pause_at - 1 && i != length - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
  endtask

  // Times of the last rising edge that left Capture-DR or Capture-IR, and
  // of the last falling edge in Update-DR or Update-IR, at which the TAP
  // updates; updates counts the latter
  realtime capture_time = 0.0;
  realtime update_time  = 0.0;
  int      updates      = 0;

  // Each scan starts and ends in Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [DR_MAX-1:0] value,
                      input int pause_at, output logic [DR_MAX-1:0] captured);
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    if (length == 0) begin
      captured = '0;
      step(1'b1);
    end else begin
      step(1'b0);
      capture_time = $realtime;
      shift(length, value, pause_at, captured);
    end
    step(1'b1);
    if (abort)
      return;
    @(negedge tck);
    update_time = $realtime;
    updates++;
    tms <= 1'b0;
    tdi <= 1'b0;
    @(posedge tck);
  endtask

  logic [DR_MAX+18:0] requests [$];
  int                 issued   = 0;
  int                 finished = 0;
  logic [DR_MAX-1:0]  answer   = '0;

  // Request: {kind, pause_at, length, value}
  always begin : tap_process
    logic [DR_MAX+18:0] request;
    logic [DR_MAX-1:0]  captured;

    wait (requests.size() != 0);
    request  = requests.pop_front();
    captured = '0;
    case (request[DR_MAX+18 -: 3])
      DO_IR: scan(1'b1, int'(request[DR_MAX+7 -: 8]), request[DR_MAX-1:0], int'(request[DR_MAX+15 -: 8]), captured);
      DO_DR: scan(1'b0, int'(request[DR_MAX+7 -: 8]), request[DR_MAX-1:0], int'(request[DR_MAX+15 -: 8]), captured);
      DO_RESET: begin
        repeat (5) step(1'b1);
        step(1'b0);
      end
      DO_LEAVE: step(1'b0);
      default: ;
    endcase
    answer = captured;
    finished++;
  end

  task automatic request_and_wait(input logic [2:0] kind, input int length, input logic [DR_MAX-1:0] value,
                                  input int pause_at = 0);
    int ticket;

    requests.push_back({kind, 8'(pause_at), 8'(length), value});
    issued++;
    ticket = issued;

    // The wait names no local variable. Verilator makes one trigger for each
    // distinct wait expression, so a wait on the ticket would add one per
    // call site, each evaluated at every time step.
    while (finished < ticket)
      @(finished);
  endtask

  // --------------------------------------------------------------------------
  // Calls
  // --------------------------------------------------------------------------

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    request_and_wait(DO_IR, 4, DR_MAX'(code));
    captured = answer[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [DR_MAX-1:0] value,
                          output logic [DR_MAX-1:0] captured);
    request_and_wait(DO_DR, length, value);
    captured = answer;
  endtask

  task automatic shift_dr_paused(input int length, input logic [DR_MAX-1:0] value, input int pause_at,
                                 output logic [DR_MAX-1:0] captured);
    request_and_wait(DO_DR, length, value, pause_at);
    captured = answer;
  endtask

  task automatic load_ir_paused(input logic [3:0] code, input int pause_at);
    request_and_wait(DO_IR, 4, DR_MAX'(code), pause_at);
    if (answer[3:0] != 4'b0101)
      fail($sformatf("IR captured %04b in a paused scan, expected 0101", answer[3:0]));
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;

    shift_ir(code, captured);
    if (captured != 4'b0101)
      fail($sformatf("IR captured %04b, expected 0101", captured));
  endtask

  // From Capture-IR straight to Exit1-IR
  task automatic empty_ir();
    request_and_wait(DO_IR, 0, '0);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    request_and_wait(DO_RESET, 0, '0);
  endtask

  // From Test-Logic-Reset after trst_n, to Run-Test/Idle
  task automatic leave_reset();
    request_and_wait(DO_LEAVE, 0, '0);
  endtask

endmodule
