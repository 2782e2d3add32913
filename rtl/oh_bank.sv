// Overhead capture in three rotating banks, so that a snapshot never mixes two frames.

module oh_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,       // channel running
  input  logic        frame_start,  // with the first overhead word of a frame
  input  logic        wr_en,
  input  logic [3:0]  wr_index,     // 4-byte word, row * 4 + column group
  input  logic [31:0] wr_data,
  input  logic [3:0]  rd_groups,    // column groups that read back, bit N for columns 4N+1 to 4N+4
  input  logic [5:0]  rd_addr,
  input  logic        snap,
  output logic [7:0]  rd_data
);

  // READ REQUEST
  // The request is registered first because it arrives from the control side of the core, far from the banks.
  logic [5:0] request_addr;
  logic       request_snap;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_addr <= 6'd0;
      request_snap <= 1'b0;
    end else begin
      request_addr <= rd_addr;
      request_snap <= snap;
    end
  end

  // BANK ROLES
  logic [1:0] write_bank;
  logic [1:0] last_bank;
  logic [1:0] snap_bank;
  logic       snap_fresh;  // snapshot bank already holds the last complete frame
  logic       filling;     // write bank was entered at a frame start of this run
  logic [2:0] bank_complete;

  logic       promote;
  logic       snap_swap;
  logic [1:0] write_bank_next;
  logic [1:0] last_bank_next;
  logic [1:0] snap_bank_next;

  assign promote = frame_start && active && filling;
  assign snap_swap = request_snap && !snap_fresh;

  // A snapshot taken with a promotion gets the frame that was complete before it.
  always_comb begin
    write_bank_next = write_bank;
    last_bank_next = last_bank;
    snap_bank_next = snap_bank;
    if (promote && snap_swap) begin
      snap_bank_next = last_bank;
      last_bank_next = write_bank;
      write_bank_next = snap_bank;
    end else if (promote) begin
      last_bank_next = write_bank;
      write_bank_next = last_bank;
    end else if (snap_swap) begin
      snap_bank_next = last_bank;
      last_bank_next = snap_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 2'd0;
      last_bank <= 2'd1;
      snap_bank <= 2'd2;
      snap_fresh <= 1'b0;
      filling <= 1'b0;
      bank_complete <= 3'b000;
    end else begin
      write_bank <= write_bank_next;
      last_bank <= last_bank_next;
      snap_bank <= snap_bank_next;
      if (promote) begin
        snap_fresh <= 1'b0;
      end else if (request_snap) begin
        snap_fresh <= 1'b1;
      end
      if (!active) begin
        filling <= 1'b0;
      end else if (frame_start) begin
        filling <= 1'b1;
      end
      if (promote) begin
        bank_complete[write_bank] <= 1'b1;
      end
    end
  end

  // GATED STORAGE
  logic [2:0][15:0][31:0] bank_word;

  for (genvar b = 0; b < 3; b++) begin : bank_gen
    for (genvar w = 0; w < 16; w++) begin : word_gen
      logic        load;
      logic        word_clk;
      logic [31:0] word_q;

      assign load = wr_en && write_bank_next == 2'(b) && wr_index == 4'(w);

      clock_gate gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= wr_data;
      end

      assign bank_word[b][w] = word_q;
    end
  end

  // SNAPSHOT READ
  logic [15:0][31:0] snap_words;
  logic [31:0]       read_word;
  logic [7:0]        read_byte;
  logic              read_enable;

  always_comb begin
    case (snap_bank_next)
      2'd0: snap_words = bank_word[0];
      2'd1: snap_words = bank_word[1];
      default: snap_words = bank_word[2];
    endcase
  end

  assign read_word = snap_words[request_addr[5:2]];
  assign read_byte = read_word[{~request_addr[1:0], 3'b000} +: 8];
  assign read_enable = bank_complete[snap_bank_next] && rd_groups[request_addr[3:2]];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= 8'h00;
    end else begin
      rd_data <= read_byte & {8{read_enable}};
    end
  end

endmodule
