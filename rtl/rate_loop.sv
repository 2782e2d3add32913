// Second-order loop from the client buffer fill to the PI step code.
module rate_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [10:0] fill,
  input  logic [23:0] nominal,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [7:0]  code_in,
  input  logic        use_code_in,
  output logic [7:0]  code,
  output logic [7:0]  step,
  output logic [24:0] increment     // pacing step for the current code
);

  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      return value[23:0];
    end else if (value[25]) begin
      return 24'sh800000;
    end else begin
      return 24'sh7FFFFF;
    end
  endfunction

  // Clamping a term to 25 bits leaves every saturated sum unchanged, because
  // the integral stays within 24 bits. It keeps the loop add short.
  function automatic logic signed [24:0] clamp(input logic signed [25:0] value);
    if (value[25] == value[24]) begin
      return value[24:0];
    end else if (value[25]) begin
      return 25'sh1000000;
    end else begin
      return 25'sh0FFFFFF;
    end
  endfunction

  logic clear;

  assign clear = rst || !enable;

  // SAMPLE TIMER

  logic [7:0] sample_timer;
  logic       sample;

  assign sample = enable && sample_timer == 8'hFF;

  always_ff @(posedge clk) begin
    if (clear) begin
      sample_timer <= '0;
    end else begin
      sample_timer <= sample_timer + 1'b1;
    end
  end

  // PIPELINE VALIDS

  logic sampled;
  logic error_valid;
  logic integral_valid;
  logic control_valid;
  logic shaped_valid;
  logic code_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      sampled <= 1'b0;
      error_valid <= 1'b0;
      integral_valid <= 1'b0;
      control_valid <= 1'b0;
      shaped_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      sampled <= sample;
      error_valid <= sampled;
      integral_valid <= error_valid;
      control_valid <= integral_valid;
      shaped_valid <= control_valid;
      code_valid <= shaped_valid;
    end
  end

  // ERROR TERMS

  logic [10:0]        fill_sample;
  logic signed [11:0] error;
  logic signed [25:0] error_wide;
  logic signed [24:0] integral_term;
  logic signed [24:0] proportional_term;

  always_ff @(posedge clk) begin
    if (sample) begin
      fill_sample <= fill;
    end
  end

  assign error = signed'({1'b0, fill_sample}) - 12'sd512;
  assign error_wide = 26'(error);

  always_ff @(posedge clk) begin
    if (sampled) begin
      integral_term <= clamp(error_wide <<< ki);
      proportional_term <= clamp(error_wide <<< kp);
    end
  end

  // INTEGRAL AND CONTROL

  logic signed [23:0] integral;
  logic signed [25:0] integral_sum;
  logic signed [23:0] control;
  logic signed [25:0] control_sum;

  assign integral_sum = 26'(integral) + 26'(integral_term);
  assign control_sum = 26'(integral) + 26'(proportional_term);

  always_ff @(posedge clk) begin
    if (clear) begin
      integral <= '0;
    end else if (error_valid) begin
      integral <= saturate(integral_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (integral_valid) begin
      control <= saturate(control_sum);
    end
  end

  // NOISE SHAPING

  logic [15:0]        remainder;
  logic signed [16:0] remainder_signed;
  logic signed [24:0] shaped;
  logic signed [8:0]  quotient;

  assign remainder_signed = {1'b0, remainder};

  always_ff @(posedge clk) begin
    if (control_valid) begin
      shaped <= 25'(control) + 25'(remainder_signed);
    end
  end

  assign quotient = shaped[24:16];

  // Only +128 can leave the code range, because control is at least -2^23
  // and the remainder is never negative.
  always_ff @(posedge clk) begin
    if (clear) begin
      code <= '0;
      remainder <= '0;
    end else if (shaped_valid) begin
      if (quotient == 9'sd128) begin
        code <= 8'h7F;
        remainder <= '0;
      end else begin
        code <= quotient[7:0];
        remainder <= shaped[15:0];
      end
    end
  end

  // STEP REGISTER

  // The pacing increment loads with the step, so pacing always uses the code
  // on the port and the phase accumulator is left with a two-input add.
  logic [7:0] step_next;

  always_comb begin
    if (rst) begin
      step_next = '0;
    end else if (use_code_in) begin
      step_next = code_in;
    end else begin
      step_next = code;
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
    increment <= {1'b0, nominal} + {{14{step_next[7]}}, step_next, 3'b000};
  end

  // FILL TO STEP LATENCY

  // The sample timer restarts at the sample, so it counts the cycles since then.
  logic step_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && step_valid) begin
      assert (sample_timer <= 8'd9);
    end
  end

endmodule
