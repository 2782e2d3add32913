// Expands one 513-bit transcoded block into eight 64b/66b blocks.
module fc_expander (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [512:0] in_block,
  output logic         in_taken,
  output logic         out_valid,
  output logic [65:0]  out_block,
  input  logic         out_ready
);

  // PAYLOAD SLOTS
  // A slot holds a control block while every control block before it has its follow bit set.
  logic [7:0][63:0] payload;
  logic [7:0][2:0]  header_position;
  logic [6:0]       header_follow;
  logic [7:0]       live;
  logic [2:0]       control_count;

  for (genvar c = 0; c < 8; c++) begin : g_slot
    assign payload[c] = in_block[511 - 64 * c -: 64];
    assign header_position[c] = payload[c][63:61];

    if (c == 0) begin : g_first
      assign live[c] = !in_block[512];
    end else begin : g_next
      assign header_follow[c - 1] = payload[c - 1][60];
      assign live[c] = !in_block[512] && (&header_follow[c - 1:0]);
    end
  end

  // Eight control blocks wrap the count to 0, which is harmless because every position then
  // holds a control block.
  assign control_count = ones(live);

  // CONTROL POSITIONS
  logic [7:0]      next_control;
  logic [7:0][2:0] next_control_slot;

  for (genvar p = 0; p < 8; p++) begin : g_claim
    logic [7:0] hit;

    for (genvar c = 0; c < 8; c++) begin : g_hit
      assign hit[c] = live[c] && (header_position[c] == 3'(p));
    end

    assign next_control[p] = (hit != '0);
    assign next_control_slot[p] = first_set(hit);
  end

  // SLOT SELECTION PER POSITION
  // Stage two fills the free positions with the data blocks in order, so the data slot of a
  // free position is the control count plus the number of free positions below it.
  logic            select_load;
  logic            select_valid;
  logic            claim_valid;
  logic [7:0]      claimed;
  logic [7:0][2:0] control_slot;
  logic [2:0]      claimed_count;
  logic [7:0][2:0] next_select;

  assign select_load = claim_valid && !select_valid;

  always_ff @(posedge clk) begin
    if (!claim_valid && !select_valid) begin
      claimed <= next_control;
      control_slot <= next_control_slot;
      claimed_count <= control_count;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_select
    localparam logic [7:0] BELOW = 8'((1 << p) - 1);

    logic [2:0] free_below;

    assign free_below = ones(~claimed & BELOW);
    assign next_select[p] = claimed[p] ? control_slot[p] : claimed_count + free_below;
  end

  logic [7:0][2:0] select;
  logic [7:0]      control;
  logic            expand;

  assign expand = select_valid && !out_valid;
  assign in_taken = expand;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      if (in_valid && !claim_valid && !select_valid) begin
        claim_valid <= 1'b1;
      end else if (select_load) begin
        claim_valid <= 1'b0;
      end
      if (select_load) begin
        select_valid <= 1'b1;
      end else if (expand) begin
        select_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select <= next_select;
      control <= claimed;
    end
  end

  // POSITION MULTIPLEXERS
  logic [7:0][65:0] expanded;

  for (genvar p = 0; p < 8; p++) begin : g_position
    logic [63:0] chosen;

    assign chosen = pick(payload, select[p]);
    assign expanded[p] = control[p] ? {2'b10, block_type(chosen[59:56]), chosen[55:0]}
                                    : {2'b01, chosen};
  end

  // HOLDING REGISTER
  logic             holding_clock;
  logic [7:0][65:0] holding;
  logic [2:0]       read_index;

  clock_gate holding_gate (
    .clk     (clk),
    .enable  (expand),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= expanded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      read_index <= '0;
    end else if (expand) begin
      out_valid <= 1'b1;
      read_index <= '0;
    end else if (out_valid && out_ready) begin
      read_index <= read_index + 1'b1;
      if (read_index == 3'd7) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign out_block = holding[read_index];

  // HELPERS
  function automatic logic [2:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 3'(bits[i]);
    end
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    first_set = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 3'(i);
      end
    end
  endfunction

  // AND-OR form, so that the eight slots meet in one balanced tree.
  function automatic logic [63:0] pick(input logic [7:0][63:0] slots, input logic [2:0] index);
    pick = '0;
    for (int i = 0; i < 8; i++) begin
      pick = pick | ({64{index == 3'(i)}} & slots[i]);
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
