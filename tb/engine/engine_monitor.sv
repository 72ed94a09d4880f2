// ==========================================================================
// engine_monitor.sv : cycle-exact check of the engine outputs
// ==========================================================================

`timescale 1ns/1ps

module engine_monitor (
  input  logic        clk,
  input  longint      cycle,
  input  logic        armed,

  input  logic        res_valid,
  input  logic        res_ok,
  input  logic [10:0] res_weight,
  input  logic [10:0] res_unsat,
  input  logic        cand_valid,
  input  logic        cand_last,
  input  logic [31:0] cand_data
);

  typedef struct packed {
    logic        optional;
    logic        ok;
    logic [10:0] weight;
    logic [10:0] unsat;
  } result_t;

  // A word with open data checks cand_valid and cand_last alone. An
  // optional word may also be missing, all zero, which is allowed in the
  // cycle in which a reset reaches the engine.
  typedef struct packed {
    logic        optional;
    logic        open_data;
    logic        last;
    logic [31:0] data;
  } word_t;

  result_t results [longint];
  word_t   words   [longint];

  int     errors       = 0;
  int     result_count = 0;
  int     word_count   = 0;
  longint last_result  = -1;
  string  label        = "";

  function automatic void miss(input string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle %0d: %s%s", $realtime, cycle, label, message);
  endfunction

  function automatic void expect_result(input longint at, input logic ok,
                                        input logic [10:0] weight, input logic [10:0] unsat);
    results[at] = '{optional: 1'b0, ok: ok, weight: weight, unsat: unsat};
  endfunction

  function automatic void expect_word(input longint at, input logic last, input logic [31:0] data,
                                      input logic open_data);
    if (words.exists(at))
      miss($sformatf("bench expects two words in cycle %0d", at));
    words[at] = '{optional: 1'b0, open_data: open_data, last: last, data: data};
  endfunction

  // A reset seen by the engine port in cycle at: the expectation of that
  // cycle becomes optional and every later one is dropped
  function automatic void reset_at(input longint at);
    longint key;
    longint keys [$];
    foreach (results[key]) if (key > at) keys.push_back(key);
    foreach (keys[i]) results.delete(keys[i]);
    keys.delete();
    foreach (words[key]) if (key > at) keys.push_back(key);
    foreach (keys[i]) words.delete(keys[i]);
    if (results.exists(at))
      results[at].optional = 1'b1;
    if (words.exists(at))
      words[at].optional = 1'b1;
  endfunction

  function automatic int pending();
    return results.num() + words.num();
  endfunction

  // ==========================================================================
  // Checks on falling edges
  // ==========================================================================

  always @(negedge clk) begin
    if (armed) begin

      // Result
      if (results.exists(cycle)) begin
        if (!res_valid && !results[cycle].optional) begin
          miss("res_valid low where a result is due");
        end else if (res_valid) begin
          if (res_ok !== results[cycle].ok || res_weight !== results[cycle].weight
              || res_unsat !== results[cycle].unsat)
            miss($sformatf("result ok %0d weight %0d unsat %0d, expected ok %0d weight %0d unsat %0d",
                           res_ok, res_weight, res_unsat, results[cycle].ok,
                           results[cycle].weight, results[cycle].unsat));
          result_count++;
          last_result = cycle;
        end
        results.delete(cycle);
      end else if (res_valid !== 1'b0) begin
        miss("res_valid high where no result is due");
      end

      // Result fields outside res_valid
      if (res_valid !== 1'b1 && {res_ok, res_weight, res_unsat} !== '0)
        miss($sformatf("res_ok %0d weight %0d unsat %0d while res_valid is low",
                       res_ok, res_weight, res_unsat));

      // Stream words and read data
      if (words.exists(cycle)) begin
        if (words[cycle].optional && {cand_valid, cand_last, cand_data} == '0) begin
          // dropped by the reset
        end else if (cand_valid !== 1'b1 || cand_last !== words[cycle].last) begin
          miss($sformatf("cand_valid %0d cand_last %0d, expected 1 and %0d",
                         cand_valid, cand_last, words[cycle].last));
        end else if (!words[cycle].open_data && cand_data !== words[cycle].data) begin
          miss($sformatf("cand_data %08h, expected %08h", cand_data, words[cycle].data));
        end else begin
          word_count++;
        end
        words.delete(cycle);
      end else if ({cand_valid, cand_last, cand_data} !== '0) begin
        miss($sformatf("cand_valid %0d cand_last %0d cand_data %08h where the bus must be zero",
                       cand_valid, cand_last, cand_data));
      end

    end
  end

endmodule
