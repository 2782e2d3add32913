// Channel demapper from lane words or an OTU3 slice to the client word stream.

module chan_demap #(
  parameter int CHANNEL_WIDTH = 32,
  parameter int CHANNEL_INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic [1:0]               client,
  input  logic                     bonded,
  input  logic                     in_reset,          // a feeding lane's reset, seen in the core
  input  logic                     in_valid,          // elastic-buffer word
  input  logic [45:0]              in_word,
  input  logic                     bond_valid,        // OTU3 block from the deskew
  input  logic [31:0]              bond_slice,
  input  logic [9:0]               bond_pos,
  input  logic                     bond_frame_start,
  input  logic                     bond_aligned,
  input  logic [1:0]               jc_in,             // decision broadcast by channel 3
  input  logic                     jc_valid_in,
  input  logic                     jc_disagree_in,
  output logic [1:0]               jc_out,
  output logic                     jc_valid_out,
  output logic                     jc_disagree_out,
  output logic                     slice_valid,       // to the 16-byte compactor
  output logic                     slice_start,
  output logic [3:0]               slice_keep,
  output logic [31:0]              slice_data,
  input  logic                     packed_valid,      // from the 16-byte compactor
  input  logic [31:0]              packed_data,
  output logic                     out_valid,
  output logic [CHANNEL_WIDTH-1:0] out_data,
  output logic                     out_run,           // client run in progress
  input  logic [5:0]               oh_addr,
  input  logic                     oh_snap,
  output logic [7:0]               oh_data,
  input  logic [2:0]               stat_addr,
  output logic [7:0]               stat_data
);

  // INPUT REGISTER
  logic        input_valid;
  logic        input_drop;    // in-frame lost, back to waiting
  logic        input_start;
  logic [11:0] input_pos;
  logic [31:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_drop <= 1'b0;
    end else if (bonded) begin
      input_valid <= bond_valid;
      input_drop <= !bond_aligned || in_reset;
    end else begin
      input_valid <= in_valid && in_word[44];
      input_drop <= (in_valid && !in_word[44]) || in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (bonded) begin
      input_start <= bond_frame_start;
      input_pos <= {2'b00, bond_pos};
      input_data <= bond_slice;
    end else begin
      input_start <= in_word[45];
      input_pos <= in_word[43:32];
      input_data <= in_word[31:0];
    end
  end

  // RUN CONTROL
  logic running;
  logic run_begin;
  logic run_next;
  logic live;

  assign run_begin = enable && input_valid && input_start && !input_drop && !running;
  assign run_next = enable && !input_drop && (running || run_begin);
  assign live = input_valid && run_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= run_next;
    end
  end

  // ROW AND COLUMN
  // An OTU2 row is 1020 words and an OTU3 row 255 blocks, so the column is the low bits plus a small row term.
  logic [1:0] row;
  logic [9:0] column;

  always_comb begin
    if (bonded) begin
      row = 2'(input_pos >= 12'd255) + 2'(input_pos >= 12'd510) + 2'(input_pos >= 12'd765);
      column = {2'b00, input_pos[7:0] + {6'd0, row}};
    end else begin
      row = 2'(input_pos >= 12'd1020) + 2'(input_pos >= 12'd2040) + 2'(input_pos >= 12'd3060);
      column = input_pos[9:0] + {6'd0, row, 2'b00};
    end
  end

  logic        word_valid;
  logic        word_begin;
  logic        word_frame_start;
  logic        word_running;
  logic [1:0]  word_row;
  logic [9:0]  word_column;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_begin <= 1'b0;
      word_running <= 1'b0;
    end else begin
      word_valid <= live;
      word_begin <= run_begin;
      word_running <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    word_frame_start <= input_start;
    word_row <= row;
    word_column <= column;
    word_data <= input_data;
  end

  // JUSTIFICATION DECISION
  logic [1:0] own_decision;
  logic       own_disagree;
  logic       own_update;
  logic [1:0] shared_decision;
  logic       shared_disagree;
  logic       shared_update;
  logic [1:0] decision;
  logic       njo_data;
  logic       pjo_stuff;

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_decision <= 2'b00;
      shared_disagree <= 1'b0;
      shared_update <= 1'b0;
    end else begin
      shared_update <= jc_valid_in;
      if (jc_valid_in) begin
        shared_decision <= jc_in;
        shared_disagree <= jc_disagree_in;
      end
    end
  end

  assign decision = bonded ? shared_decision : own_decision;
  assign njo_data = decision == 2'b01;
  assign pjo_stuff = decision == 2'b11;

  // COLUMN CLASSES
  logic       overhead;
  logic       jc_column;
  logic       pjo_column;
  logic       payload;
  logic [7:0] block;
  logic [3:0] keep;
  logic [3:0] overhead_index;

  assign block = word_column[7:0];

  always_comb begin
    if (bonded) begin
      overhead = block == 8'd0;
      jc_column = block == 8'd0 && CHANNEL_INDEX == 3;
      pjo_column = block == 8'd1 && CHANNEL_INDEX == 0;
      payload = block >= 8'd1 && block <= 8'd238 && block != 8'd79 && block != 8'd159;
      overhead_index = {word_row, 2'(CHANNEL_INDEX)};
    end else begin
      overhead = word_column <= 10'd3;
      jc_column = word_column == 10'd3;
      pjo_column = word_column == 10'd4;
      payload = word_column >= 10'd4 && word_column <= 10'd955 && !(word_column >= 10'd476 && word_column <= 10'd479);
      overhead_index = {word_row, word_column[1:0]};
    end
  end

  // NJO keeps only byte 3 of its word and a stuffed PJO drops only byte 0, so every mask is contiguous.
  always_comb begin
    if (payload && pjo_column && word_row == 2'd3 && pjo_stuff) begin
      keep = 4'b0111;
    end else if (payload) begin
      keep = 4'b1111;
    end else if (jc_column && word_row == 2'd3 && njo_data) begin
      keep = 4'b0001;
    end else begin
      keep = 4'b0000;
    end
  end

  logic        class_valid;
  logic        class_begin;
  logic        class_running;
  logic        class_frame_start;
  logic        class_overhead;
  logic        class_jc;
  logic [1:0]  class_row;
  logic [3:0]  class_index;
  logic [3:0]  class_keep;
  logic [31:0] class_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      class_begin <= 1'b0;
      class_running <= 1'b0;
      class_frame_start <= 1'b0;
      class_overhead <= 1'b0;
      class_jc <= 1'b0;
    end else begin
      class_valid <= word_valid;
      class_begin <= word_begin;
      class_running <= word_running;
      class_frame_start <= word_valid && word_frame_start;
      class_overhead <= word_valid && overhead;
      class_jc <= word_valid && jc_column && word_row != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    class_row <= word_row;
    class_index <= overhead_index;
    class_keep <= keep;
    class_data <= word_data;
  end

  jc_vote vote (
    .clk        (clk),
    .rst        (rst),
    .capture    (class_jc),
    .copy_index (class_row),
    .jc_bits    (class_data[1:0]),
    .decision   (own_decision),
    .disagree   (own_disagree),
    .update     (own_update)
  );

  assign jc_out = own_decision;
  assign jc_valid_out = own_update;
  assign jc_disagree_out = own_disagree;

  // OVERHEAD BANK
  logic [3:0] read_groups;

  assign read_groups = bonded ? 4'(1 << CHANNEL_INDEX) : 4'b1111;

  oh_bank overhead_bank (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (class_running),
    .frame_start (class_frame_start),
    .wr_en       (class_overhead),
    .wr_index    (class_index),
    .wr_data     (class_data),
    .rd_groups   (read_groups),
    .rd_addr     (oh_addr),
    .snap        (oh_snap),
    .rd_data     (oh_data)
  );

  // COMPACTION
  logic        compact_valid;
  logic [31:0] compact_data;

  byte_compactor #(
    .IN_BYTES (4)
  ) compactor (
    .clk       (clk),
    .rst       (rst),
    .clear     (class_begin),
    .in_valid  (class_valid && !bonded),
    .in_keep   (class_keep),
    .in_data   (class_data),
    .out_valid (compact_valid),
    .out_data  (compact_data)
  );

  assign slice_valid = class_valid && bonded;
  assign slice_start = class_begin && bonded;
  assign slice_keep = class_keep;
  assign slice_data = class_data;

  // BIT CLIENT PATH
  logic                     fc_mode;
  logic                     bits_valid;
  logic [31:0]              bits_data;
  logic                     narrow_valid;
  logic [CHANNEL_WIDTH-1:0] narrow_data;

  assign fc_mode = !bonded && client == 2'd1;
  assign bits_valid = bonded ? packed_valid : compact_valid && !fc_mode;
  assign bits_data = bonded ? packed_data : compact_data;

  if (CHANNEL_WIDTH < 32) begin : narrow_gen
    narrow_stage #(
      .CHANNEL_WIDTH (CHANNEL_WIDTH)
    ) narrow (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (bits_valid),
      .in_data   (bits_data),
      .out_valid (narrow_valid),
      .out_data  (narrow_data)
    );
  end else begin : direct_gen
    assign narrow_valid = bits_valid;
    assign narrow_data = bits_data;
  end

  // FC-1200 PATH
  logic                     fc_valid;
  logic [CHANNEL_WIDTH-1:0] fc_data;
  logic                     gfp_sync;
  logic                     hec_error_pulse;

  fc_path #(
    .CHANNEL_WIDTH (CHANNEL_WIDTH)
  ) fc (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable && fc_mode),
    .restart         (class_begin),
    .scan_en         (scan_en),
    .in_valid        (compact_valid && fc_mode),
    .in_data         (compact_data),
    .out_valid       (fc_valid),
    .out_data        (fc_data),
    .gfp_sync        (gfp_sync),
    .hec_error_pulse (hec_error_pulse)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fc_mode ? fc_valid : narrow_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= fc_mode ? fc_data : narrow_data;
  end

  // CLIENT RUN
  // An FC-1200 run also needs GFP in SYNC. The sync flag of the last run stays until the
  // restart has cleared the chain, so it is taken only after the restart cycle.
  logic fc_run;

  assign fc_run = gfp_sync && class_running && !class_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_run <= 1'b0;
    end else begin
      out_run <= run_next && (!fc_mode || fc_run);
    end
  end

  // STATUS COUNTERS
  logic       count_update;
  logic [1:0] count_decision;
  logic       count_disagree;
  logic [7:0] njo_count;
  logic [7:0] pjo_count;
  logic [7:0] disagree_count;
  logic [7:0] hec_count;

  assign count_update = bonded ? shared_update : own_update;
  assign count_decision = bonded ? shared_decision : own_decision;
  assign count_disagree = bonded ? shared_disagree : own_disagree;

  always_ff @(posedge clk) begin
    if (rst) begin
      njo_count <= 8'd0;
      pjo_count <= 8'd0;
      disagree_count <= 8'd0;
      hec_count <= 8'd0;
    end else begin
      if (count_update && count_decision == 2'b01) begin
        njo_count <= njo_count + 8'd1;
      end
      if (count_update && count_decision == 2'b11) begin
        pjo_count <= pjo_count + 8'd1;
      end
      if (count_update && count_disagree) begin
        disagree_count <= disagree_count + 8'd1;
      end
      if (hec_error_pulse) begin
        hec_count <= hec_count + 8'd1;
      end
    end
  end

  // STATUS READ
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_data <= 8'h00;
    end else begin
      case (stat_addr)
        3'd0: stat_data <= {6'd0, gfp_sync && fc_mode, running};
        3'd1: stat_data <= njo_count;
        3'd2: stat_data <= pjo_count;
        3'd3: stat_data <= disagree_count;
        3'd6: stat_data <= hec_count;
        default: stat_data <= 8'h00;
      endcase
    end
  end

endmodule
