// Corner turn of the four lane words into OTU3 blocks in transmit order.

module reassembly (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             start,            // lockstep reading starts
  input  logic [3:0][1:0]  lane_number,      // logical lane of each physical lane
  input  logic             read,             // lockstep read, SRAM data in the next cycle
  input  logic [3:0][31:0] read_data,
  output logic             out_valid,
  output logic [127:0]     out_block,
  output logic [9:0]       out_pos,
  output logic             out_frame_start,
  output logic             aligned
);

  // LANE MAP
  logic [3:0][1:0] physical_lane;  // indexed by logical lane

  always_ff @(posedge clk) begin
    if (rst) begin
      physical_lane <= '0;
    end else if (start) begin
      for (int p = 0; p < 4; p++) begin
        physical_lane[lane_number[p]] <= 2'(p);
      end
    end
  end

  // LANE REGISTERS
  logic             data_valid;
  logic             lane_valid;
  logic [3:0][31:0] lane_word;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      data_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      data_valid <= read;
      lane_valid <= data_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : lane_gen
    logic        lane_clk;
    logic [31:0] lane_q;

    clock_gate gate (
      .clk     (clk),
      .enable  (data_valid),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= read_data[p];
    end

    assign lane_word[p] = lane_q;
  end

  // CORNER TURN
  // Four reads in a row give one whole block from each lane. Bank b, slot w holds word w of all four lanes.
  logic [1:0] word_index;
  logic       fill_bank;
  logic       group_done;

  assign group_done = lane_valid && word_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      word_index <= 2'd0;
      fill_bank <= 1'b0;
    end else if (lane_valid) begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  logic [1:0][3:0][3:0][31:0] turn_word;  // bank, slot, physical lane

  for (genvar b = 0; b < 2; b++) begin : bank_gen
    for (genvar w = 0; w < 4; w++) begin : slot_gen
      logic             load;
      logic             slot_clk;
      logic [3:0][31:0] slot_q;

      assign load = lane_valid && fill_bank == 1'(b) && word_index == 2'(w);

      clock_gate gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= lane_word;
      end

      assign turn_word[b][w] = slot_q;
    end
  end

  // BLOCK SEQUENCER
  // A group takes at least four reads, so a bank is emitted in full before it is written again.
  logic       emit_busy;
  logic [1:0] emit_step;
  logic       emit_bank;
  logic [9:0] block_pos;
  logic [1:0] frame_number;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      emit_busy <= 1'b0;
      emit_step <= 2'd0;
      emit_bank <= 1'b0;
    end else if (group_done) begin
      emit_busy <= 1'b1;
      emit_step <= 2'd0;
      emit_bank <= fill_bank;
    end else if (emit_busy) begin
      emit_step <= emit_step + 2'd1;
      if (emit_step == 2'd3) begin
        emit_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      block_pos <= 10'd0;
      frame_number <= 2'd0;
    end else if (emit_busy) begin
      if (block_pos == 10'd1019) begin
        block_pos <= 10'd0;
        frame_number <= frame_number + 2'd1;
      end else begin
        block_pos <= block_pos + 10'd1;
      end
    end
  end

  // BLOCK MUX
  // Block j of frame number f comes from logical lane (f + j) mod 4.
  logic [3:0][3:0][31:0] emit_words;  // slot, physical lane
  logic [3:0][127:0]     lane_block;
  logic [1:0]            source_logical;
  logic [1:0]            source_lane;
  logic [127:0]          selected_block;

  assign emit_words = emit_bank ? turn_word[1] : turn_word[0];

  for (genvar p = 0; p < 4; p++) begin : block_gen
    assign lane_block[p] = {emit_words[0][p], emit_words[1][p], emit_words[2][p], emit_words[3][p]};
  end

  assign source_logical = frame_number + emit_step;
  assign source_lane = physical_lane[source_logical];
  assign selected_block = lane_block[source_lane];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      aligned <= 1'b0;
    end else begin
      out_valid <= emit_busy;
      out_frame_start <= emit_busy && block_pos == 10'd0;
      if (emit_busy && block_pos == 10'd0) begin
        aligned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_busy) begin
      out_block <= selected_block;
      out_pos <= block_pos;
    end
  end

endmodule
