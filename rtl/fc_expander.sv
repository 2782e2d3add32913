// Expands a held 513-bit transcoded block into eight 64b/66b blocks, one position per cycle.
module fc_expander (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [512:0] in_block,
  output logic         in_taken,
  output logic         out_valid,
  output logic [65:0]  out_block,
  input  logic         out_ready
);

  // CONTROL SLOTS
  // A slot holds a control block while every control block before it has its follow bit set.
  logic [7:0] live;
  logic [2:0] control_count;

  assign live[0] = !in_block[512];

  for (genvar c = 1; c < 8; c++) begin : g_live
    assign live[c] = live[c - 1] && in_block[572 - 64 * c];
  end

  // Eight control blocks wrap the count to 0, which is harmless because every position then
  // holds a control block.
  assign control_count = ones(live);

  // POSITION STAGE
  // A position takes the lowest-numbered live control block that names it, so a malformed
  // block with a repeated position keeps the first one. Otherwise it takes the next data block,
  // and the data blocks follow the control blocks in the order of the free positions.
  logic [2:0] position;
  logic [2:0] free_count;
  logic       finished;
  logic [7:0] named;
  logic       claimed;
  logic [7:0] first_named;
  logic [2:0] data_slot;
  logic       compute;
  logic [7:0] select;            // one-hot source slot
  logic       control;
  logic       last;

  for (genvar c = 0; c < 8; c++) begin : g_named
    assign named[c] = live[c] && (in_block[511 - 64 * c -: 3] == position);
  end

  assign claimed = (named != '0);
  assign first_named = named & (~named + 8'd1);   // lowest set bit
  assign data_slot = control_count + free_count;
  assign compute = in_valid && !finished && (!out_valid || out_ready);
  assign in_taken = out_valid && out_ready && last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      position <= '0;
      free_count <= '0;
      finished <= 1'b0;
    end else if (compute) begin
      out_valid <= 1'b1;
      position <= position + 1'b1;
      free_count <= free_count + 3'(!claimed);
      finished <= (position == 3'd7);
    end else if (in_taken) begin
      out_valid <= 1'b0;
      free_count <= '0;
      finished <= 1'b0;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      select <= claimed ? first_named : 8'd1 << data_slot;
      control <= claimed;
      last <= (position == 3'd7);
    end
  end

  // OUTPUT BLOCK
  // The source block stays in the extraction holding register until the last position has
  // been taken, so the output is selected straight from it.
  logic [63:0] chosen;

  always_comb begin
    chosen = '0;
    for (int c = 0; c < 8; c++) begin
      chosen = chosen | ({64{select[c]}} & in_block[511 - 64 * c -: 64]);
    end
  end

  assign out_block = control ? {2'b10, block_type(chosen[59:56]), chosen[55:0]} : {2'b01, chosen};

  // HELPERS
  function automatic logic [2:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 3'(bits[i]);
    end
  endfunction

  // Code 0 has no block type and is sent as 0x1E, the error control block.
  function automatic logic [7:0] block_type(input logic [3:0] code);
    case (code)
      4'h2:    block_type = 8'h2D;
      4'h3:    block_type = 8'h33;
      4'h4:    block_type = 8'h4B;
      4'h5:    block_type = 8'h55;
      4'h6:    block_type = 8'h66;
      4'h7:    block_type = 8'h78;
      4'h8:    block_type = 8'h87;
      4'h9:    block_type = 8'h99;
      4'hA:    block_type = 8'hAA;
      4'hB:    block_type = 8'hB4;
      4'hC:    block_type = 8'hCC;
      4'hD:    block_type = 8'hD2;
      4'hE:    block_type = 8'hE1;
      4'hF:    block_type = 8'hFF;
      default: block_type = 8'h1E;
    endcase
  endfunction

endmodule
