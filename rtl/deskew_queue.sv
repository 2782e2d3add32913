// One lane's deskew queue in a 256-word SRAM, with the OTU3 frame boundary it holds.

module deskew_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        bonded,
  input  logic        flush,            // drop the held words, keep the logical lane
  input  logic        in_valid,
  input  logic [45:0] in_word,
  input  logic        plan,             // lockstep read planned, advances past one word
  input  logic        read,             // lockstep read takes the SRAM port
  output logic        held,             // queue starts at a boundary of frame number 0
  output logic        available,        // an unplanned word is held
  output logic        boundary_next,    // the next planned word is a frame boundary
  output logic [1:0]  boundary_number,
  output logic        lane_known,
  output logic [1:0]  lane_number,      // logical lane m
  output logic        lost,             // lane left frame or overflowed in the previous cycle
  output logic [31:0] read_data         // SRAM output, the cycle after the read
);

  // INPUT WORD FIELDS
  logic        word_frame_start;
  logic        word_in_frame;
  logic [11:0] word_pos;
  logic [31:0] word_data;

  assign word_frame_start = in_word[45];
  assign word_in_frame = in_word[44];
  assign word_pos = in_word[43:32];
  assign word_data = in_word[31:0];

  // BOUNDARY OF AN OTU3 FRAME
  logic       at_boundary;
  logic [1:0] word_segment;
  logic       mfas_word;

  assign at_boundary = word_frame_start || word_pos == 12'd1020 || word_pos == 12'd2040 || word_pos == 12'd3060;
  assign word_segment[1] = word_pos == 12'd2040 || word_pos == 12'd3060;
  assign word_segment[0] = word_pos == 12'd1020 || word_pos == 12'd3060;
  assign mfas_word = word_pos == 12'd1;

  // QUEUE STATE
  logic [8:0] write_ptr;
  logic [8:0] plan_ptr;
  logic [8:0] read_ptr;
  logic       boundary_valid;
  logic [8:0] boundary_ptr;
  logic [1:0] boundary_segment;

  logic       queue_full;
  logic       frame_lost;
  logic       overflow;
  logic       write;
  logic       boundary_known;
  logic       hold_start;
  logic       boundary_useless;

  assign queue_full = write_ptr == {~read_ptr[8], read_ptr[7:0]};
  assign frame_lost = bonded && in_valid && !word_in_frame;
  assign overflow = bonded && in_valid && word_in_frame && held && queue_full;
  assign write = bonded && in_valid && word_in_frame && !overflow;

  assign boundary_known = boundary_valid && lane_known;
  assign boundary_number = lane_number + boundary_segment;
  assign hold_start = !held && boundary_known && boundary_number == 2'd0 && !flush;

  // A boundary at lane position 0 waits one word for the MFAS that names it. Others are kept only when m is known.
  assign boundary_useless = !held && boundary_valid && (lane_known ? boundary_number != 2'd0 : write && !mfas_word);

  // NEXT STATE
  logic [8:0] write_ptr_next;
  logic [8:0] plan_ptr_next;
  logic [8:0] read_ptr_next;
  logic       held_next;
  logic       boundary_valid_next;
  logic [8:0] boundary_ptr_next;
  logic [1:0] boundary_segment_next;
  logic       lane_known_next;
  logic [1:0] lane_number_next;

  always_comb begin
    write_ptr_next = write_ptr;
    plan_ptr_next = plan_ptr;
    read_ptr_next = read_ptr;
    held_next = held;
    boundary_valid_next = boundary_valid;
    boundary_ptr_next = boundary_ptr;
    boundary_segment_next = boundary_segment;
    lane_known_next = lane_known;
    lane_number_next = lane_number;

    // read side
    if (plan) begin
      plan_ptr_next = plan_ptr + 9'd1;
    end
    if (read) begin
      read_ptr_next = read_ptr + 9'd1;
    end
    if (plan && boundary_next) begin
      boundary_valid_next = 1'b0;
    end

    // hold and release
    if (hold_start) begin
      held_next = 1'b1;
      plan_ptr_next = boundary_ptr;
      read_ptr_next = boundary_ptr;
    end
    if (boundary_useless) begin
      boundary_valid_next = 1'b0;
    end
    if (flush || frame_lost || overflow) begin
      held_next = 1'b0;
      boundary_valid_next = 1'b0;
    end
    if (frame_lost) begin
      lane_known_next = 1'b0;
    end

    // write side
    if (write) begin
      write_ptr_next = write_ptr + 9'd1;
    end
    if (write && mfas_word && !lane_known) begin
      lane_known_next = 1'b1;
      lane_number_next = word_data[9:8];
    end
    if (write && at_boundary && (lane_known || word_frame_start)) begin
      boundary_valid_next = 1'b1;
      boundary_ptr_next = write_ptr;
      boundary_segment_next = word_segment;
    end
  end

  // The flags are registered from the next state, so the lockstep control reads them straight from flops.
  always_ff @(posedge clk) begin
    if (rst || !bonded) begin
      write_ptr <= '0;
      plan_ptr <= '0;
      read_ptr <= '0;
      held <= 1'b0;
      boundary_valid <= 1'b0;
      boundary_ptr <= '0;
      boundary_segment <= '0;
      lane_known <= 1'b0;
      lane_number <= '0;
      available <= 1'b0;
      boundary_next <= 1'b0;
      lost <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      plan_ptr <= plan_ptr_next;
      read_ptr <= read_ptr_next;
      held <= held_next;
      boundary_valid <= boundary_valid_next;
      boundary_ptr <= boundary_ptr_next;
      boundary_segment <= boundary_segment_next;
      lane_known <= lane_known_next;
      lane_number <= lane_number_next;
      available <= held_next && write_ptr_next != plan_ptr_next;
      boundary_next <= boundary_valid_next && boundary_ptr_next == plan_ptr_next;
      lost <= frame_lost || overflow;
    end
  end

  // The read plan keeps the port free for every word that the elastic buffer delivers.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && in_valid && bonded));
    end
  end

  // SRAM
  sram_deskew ram (
    .clk     (clk),
    .ce_in   (read || write),
    .we_in   (!read),
    .addr_in (read ? read_ptr[7:0] : write_ptr[7:0]),
    .wd_in   (word_data),
    .rd_out  (read_data)
  );

endmodule
