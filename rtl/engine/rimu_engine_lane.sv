// ============================================================================
// rimu_engine_lane.sv : check-node lane with message update
// ============================================================================

module rimu_engine_lane (
  input  logic        clk,

  // Variable-to-check stage
  input  logic        load_check,
  input  logic [7:0]  posterior,
  input  logic        use_prior,
  input  logic [6:0]  prior,
  input  logic        zero_message,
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
  input  logic [3:0]  update_position,
  input  logic        damp,
  input  logic        damp_partner,
  input  logic [3:0]  beta,
  output logic [5:0]  new_message,
  input  logic [5:0]  new_message_q,
  input  logic        finish_partner,
  output logic [7:0]  posterior_out
);

  // Messages are 6-bit sign and magnitude, posteriors 8-bit two's complement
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

  function automatic logic [4:0] normalize(input logic [6:0] magnitude, input logic [3:0] scale);
    logic [6:0] scaled;
    scaled = 7'((11'(magnitude) * 11'(scale)) >> 4);
    return (scaled > 7'd31) ? 5'd31 : scaled[4:0];
  endfunction

  // ==========================================================================
  // Variable-to-check stage
  // ==========================================================================

  logic signed [7:0] posterior_in;
  logic signed [5:0] message_in;
  logic signed [8:0] difference;
  logic signed [7:0] check_value;

  assign posterior_in = use_prior ? {1'b0, prior} : posterior;
  assign message_in   = zero_message ? 6'sd0 : message_value(old_message);
  assign difference   = {posterior_in[7], posterior_in} - {{3{message_in[5]}}, message_in};
  assign check_value  = clamp(difference);

  logic       check_sign;
  logic [6:0] check_magnitude;
  logic [5:0] check_message;

  always_ff @(posedge clk)
    if (load_check) begin
      check_sign      <= check_value[7];
      check_magnitude <= check_value[7] ? 7'(-check_value) : check_value[6:0];
      check_message   <= zero_message ? 6'd0 : old_message;
    end

  assign check_word = {check_sign, check_magnitude, check_message};

  // ==========================================================================
  // Check node: accumulating set
  // ==========================================================================

  logic [6:0] min_first;
  logic [6:0] min_second;
  logic [3:0] min_position;
  logic       sign_product;

  // Only the magnitude compare-select sits in this loop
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

  logic [4:0] norm_first;
  logic [4:0] norm_second;
  logic [3:0] norm_position;
  logic       norm_sign;

  always_ff @(posedge clk)
    if (copy) begin
      norm_first    <= normalize(min_first, alpha);
      norm_second   <= normalize(min_second, alpha);
      norm_position <= min_position;
      norm_sign     <= sign_product;
    end

  // ==========================================================================
  // Update stage: new message
  // ==========================================================================

  logic       stored_sign;
  logic [6:0] stored_magnitude;
  logic [5:0] stored_message;
  logic [4:0] chosen;

  assign {stored_sign, stored_magnitude, stored_message} = stored_word;
  assign chosen = (update_position == norm_position) ? norm_second : norm_first;

  logic signed [5:0] new_value_q;
  logic signed [7:0] stored_value_q;
  logic signed [5:0] old_value_q;

  always_ff @(posedge clk)
    if (update) begin
      new_value_q    <= (norm_sign ^ stored_sign) ? -$signed({1'b0, chosen}) : $signed({1'b0, chosen});
      stored_value_q <= stored_sign ? -$signed({1'b0, stored_magnitude}) : $signed({1'b0, stored_magnitude});
      old_value_q    <= message_value(stored_message);
    end

  // ==========================================================================
  // Damping stage
  // ==========================================================================

  logic signed [11:0] gap;
  logic signed [11:0] product;
  logic signed [7:0]  damped;
  logic signed [7:0]  change;

  // floor((R_old - R_n) * BETA / 16) is the arithmetic shift of the product
  assign gap     = 12'(old_value_q) - 12'(new_value_q);
  assign product = gap * $signed({8'd0, beta});
  assign damped  = 8'(new_value_q) + 8'(product >>> 4);
  assign change  = damped - 8'(old_value_q);

  assign new_message = message_code(damped[5:0]);

  logic signed [7:0] carried_q;

  always_ff @(posedge clk)
    if (damp)
      carried_q <= damp_partner ? change : stored_value_q;

  // ==========================================================================
  // Posterior stage
  // ==========================================================================

  // A REPEAT partner passes its message change on for the merge after the
  // reverse shift.
  logic signed [5:0] written_value;
  logic signed [8:0] posterior_sum;

  assign written_value = message_value(new_message_q);
  assign posterior_sum = {carried_q[7], carried_q} + {{3{written_value[5]}}, written_value};
  assign posterior_out = finish_partner ? carried_q : clamp(posterior_sum);

endmodule
