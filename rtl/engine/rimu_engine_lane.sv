// ============================================================================
// rimu_engine_lane.sv : check-node lane with message update
// ============================================================================

module rimu_engine_lane (
  input  logic        clk,

  // Variable-to-check stage
  input  logic [7:0]  posterior,
  input  logic [5:0]  old_message,
  output logic [13:0] check_word,

  // Check node
  input  logic        accumulate,
  input  logic [3:0]  position,
  input  logic        syndrome,
  input  logic        copy,
  input  logic [3:0]  alpha,

  // Message update
  input  logic        update,
  input  logic [13:0] stored_word,
  input  logic        damp_partner,
  input  logic [3:0]  beta,
  input  logic [4:0]  keep,
  output logic [5:0]  new_message,
  input  logic        finish_partner,
  output logic [7:0]  posterior_out
);

  // Messages are stored as 6-bit sign and magnitude, posteriors as 8-bit
  // two's complement
  function automatic logic signed [5:0] message_value(input logic [5:0] message);
    return message[5] ? -$signed({1'b0, message[4:0]}) : $signed({1'b0, message[4:0]});
  endfunction

  function automatic logic [5:0] message_code(input logic signed [5:0] value);
    return value[5] ? {1'b1, 5'(-value)} : {1'b0, value[4:0]};
  endfunction

  function automatic logic signed [7:0] clamp(input logic signed [8:0] value);
    if (value > 9'sd127)
      return 8'sd127;
    else if (value < -9'sd127)
      return -8'sd127;
    else
      return value[7:0];
  endfunction

  // min(floor(magnitude * scale / 16), 31) as one sum of four masked rows
  function automatic logic [4:0] normalize(input logic [6:0] magnitude, input logic [3:0] scale);
    logic [10:0] product;
    product = 11'(magnitude & {7{scale[0]}})
            + (11'(magnitude & {7{scale[1]}}) << 1)
            + (11'(magnitude & {7{scale[2]}}) << 2)
            + (11'(magnitude & {7{scale[3]}}) << 3);
    return (product[10:9] != 2'd0) ? 5'd31 : 5'(product >> 4);
  endfunction

  // ==========================================================================
  // Variable-to-check stage
  // ==========================================================================

  // P - R_old is formed for both signs of the old message at once. Q goes
  // to the FIFO in two's complement, and its magnitude is taken in the next
  // stage.
  logic signed [8:0] sum_up;
  logic signed [8:0] sum_down;
  logic signed [7:0] check_next;

  assign sum_up     = 9'(signed'(posterior)) + 9'(old_message[4:0]);
  assign sum_down   = 9'(signed'(posterior)) - 9'(old_message[4:0]);
  assign check_next = clamp(old_message[5] ? sum_up : sum_down);

  logic signed [7:0] check_value;
  logic signed [5:0] check_message;

  always_ff @(posedge clk) begin
    check_value   <= check_next;
    check_message <= message_value(old_message);
  end

  assign check_word = {check_value, check_message};

  logic       check_sign;
  logic [6:0] check_magnitude;

  assign check_sign      = check_value[7];
  assign check_magnitude = check_sign ? 7'(-check_value) : check_value[6:0];

  // ==========================================================================
  // Check node: accumulating set
  // ==========================================================================

  logic [6:0] min_first;
  logic [6:0] min_second;
  logic [3:0] min_position;
  logic       sign_product;

  // Only the compare-select of magnitudes is in this loop
  always_ff @(posedge clk)
    if (accumulate) begin
      if (position == 4'd0) begin
        min_first    <= check_magnitude;
        min_second   <= 7'd127;
        min_position <= 4'd0;
        sign_product <= syndrome ^ check_sign;
      end else begin
        if (check_magnitude < min_first) begin
          min_first    <= check_magnitude;
          min_second   <= min_first;
          min_position <= position;
        end else if (check_magnitude < min_second) begin
          min_second   <= check_magnitude;
        end
        sign_product <= sign_product ^ check_sign;
      end
    end

  // ==========================================================================
  // Check node: write-back set, normalized
  // ==========================================================================

  // norm_distance counts down to the entry of the minimum as the layer's
  // entries are updated, so no broadcast position is compared per lane.
  logic [4:0] norm_first;
  logic [4:0] norm_second;
  logic [3:0] norm_distance;
  logic       norm_sign;

  always_ff @(posedge clk)
    if (copy) begin
      norm_first    <= normalize(min_first, alpha);
      norm_second   <= normalize(min_second, alpha);
      norm_sign     <= sign_product;
    end

  always_ff @(posedge clk)
    if (copy)
      norm_distance <= min_position;
    else if (update)
      norm_distance <= norm_distance - 4'd1;

  // ==========================================================================
  // Update stage: new message
  // ==========================================================================

  // The FIFO keeps Q and the old message in two's complement
  logic signed [7:0] stored_check;
  logic signed [5:0] stored_message;
  logic              stored_sign;
  logic [4:0]        chosen;
  logic              negative;

  assign {stored_check, stored_message} = stored_word;
  assign stored_sign = stored_check[7];
  assign chosen   = (norm_distance == 4'd0) ? norm_second : norm_first;
  assign negative = norm_sign ^ stored_sign;

  // (16 - BETA) * |R_n|, beside the FIFO read
  logic [8:0]        scaled_new_q;
  logic              negative_q;
  logic signed [5:0] old_value_q;
  logic signed [7:0] stored_value_q;

  always_ff @(posedge clk) begin
    scaled_new_q   <= keep * chosen;
    negative_q     <= negative;
    old_value_q    <= stored_message;
    stored_value_q <= stored_check;
  end

  // ==========================================================================
  // Damping stage
  // ==========================================================================

  // R_d = R_n + floor((R_old - R_n) * BETA / 16)
  //     = floor(((16 - BETA) * R_n + BETA * R_old) / 16).
  // R_d lies between R_n and R_old, so six bits hold it.
  logic signed [10:0] scaled_new;
  logic signed [10:0] weighted;
  logic signed [5:0]  damped;

  assign scaled_new = negative_q ? -$signed({2'b0, scaled_new_q}) : $signed({2'b0, scaled_new_q});
  assign weighted   = scaled_new + $signed({1'b0, beta}) * old_value_q;
  assign damped     = 6'(weighted >>> 4);

  // A REPEAT partner carries its old message on for R_d - R_old
  logic signed [5:0] damped_q;
  logic signed [7:0] carried_q;

  always_ff @(posedge clk) begin
    damped_q  <= damped;
    carried_q <= damp_partner ? 8'(old_value_q) : stored_value_q;
  end

  // Sign and magnitude for the message macros
  assign new_message = message_code(damped_q);

  // ==========================================================================
  // Posterior stage
  // ==========================================================================

  // A REPEAT partner passes on its message change, R_d - R_old, which is
  // added to its pair's posterior after the reverse shift.
  logic signed [8:0] posterior_sum;
  logic signed [7:0] change;

  assign posterior_sum = 9'(carried_q) + 9'(damped_q);
  assign change        = 8'(damped_q) - carried_q;
  assign posterior_out = finish_partner ? change : clamp(posterior_sum);

endmodule
