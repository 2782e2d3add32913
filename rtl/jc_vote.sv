// Two-of-three vote over the justification control copies of one frame.

module jc_vote (
  input  logic       clk,
  input  logic       rst,
  input  logic       capture,
  input  logic [1:0] copy_index,  // row 1 to 3 as 0 to 2
  input  logic [1:0] jc_bits,
  output logic [1:0] decision,
  output logic       disagree,
  output logic       update
);

  logic [1:0] first_copy;
  logic [1:0] second_copy;
  logic [1:0] majority;
  logic       all_equal;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_copy <= 2'b00;
      second_copy <= 2'b00;
    end else begin
      if (capture && copy_index == 2'd0) begin
        first_copy <= jc_bits;
      end
      if (capture && copy_index == 2'd1) begin
        second_copy <= jc_bits;
      end
    end
  end

  // VOTE ON THE THIRD COPY
  assign majority = (first_copy & second_copy) | (first_copy & jc_bits) | (second_copy & jc_bits);
  assign all_equal = (first_copy == second_copy) && (second_copy == jc_bits);

  always_ff @(posedge clk) begin
    if (rst) begin
      decision <= 2'b00;
      disagree <= 1'b0;
      update <= 1'b0;
    end else begin
      update <= capture && copy_index == 2'd2;
      if (capture && copy_index == 2'd2) begin
        decision <= majority;
        disagree <= !all_equal;
      end
    end
  end

endmodule
