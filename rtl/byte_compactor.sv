// Packs the kept bytes of each input word into a gap-free stream of full words.

module byte_compactor #(
  parameter int IN_BYTES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,      // drop partial bytes, before this word
  input  logic                  in_valid,
  input  logic [IN_BYTES-1:0]   in_keep,    // bit IN_BYTES-1 is byte 0, kept bytes contiguous
  input  logic [8*IN_BYTES-1:0] in_data,
  output logic                  out_valid,
  output logic [8*IN_BYTES-1:0] out_data
);

  localparam int COUNT_BITS = (IN_BYTES <= 4) ? 3 : 5;
  localparam int INDEX_BITS = COUNT_BITS - 1;

  // ALIGN STAGE
  logic [COUNT_BITS-1:0] lead;
  logic                  lead_found;
  logic [COUNT_BITS-1:0] keep_count;
  logic [8*IN_BYTES-1:0] kept_bytes;
  logic [8*IN_BYTES-1:0] aligned;

  always_comb begin
    lead = '0;
    lead_found = 1'b0;
    for (int i = 0; i < IN_BYTES; i++) begin
      if (!lead_found && in_keep[IN_BYTES-1-i]) begin
        lead = COUNT_BITS'(i);
        lead_found = 1'b1;
      end
    end
  end

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < IN_BYTES; i++) begin
      keep_count = keep_count + COUNT_BITS'(in_keep[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < IN_BYTES; i++) begin
      kept_bytes[8*i +: 8] = in_data[8*i +: 8] & {8{in_keep[i]}};
    end
  end

  assign aligned = kept_bytes << (8 * lead);

  logic                  align_valid;
  logic [COUNT_BITS-1:0] align_count;
  logic [8*IN_BYTES-1:0] align_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_count <= keep_count;
    align_data <= aligned;
  end

  // MERGE STAGE
  // The new bytes are rotated behind the held ones. Bytes that wrap round start the next word.
  logic [8*IN_BYTES-1:0]  held_bytes;
  logic [COUNT_BITS-1:0]  held_count;
  logic [IN_BYTES-1:0]    held_mask;    // bit IN_BYTES-1 is byte 0, set for held bytes
  logic [8*IN_BYTES-1:0]  rotated;
  logic [8*IN_BYTES-1:0]  first_word;
  logic [COUNT_BITS-1:0]  total;
  logic                   word_full;
  logic [COUNT_BITS-1:0]  next_count;
  logic [IN_BYTES-1:0]    next_mask;
  logic [8*IN_BYTES-1:0]  wrapped;

  always_comb begin
    rotated = align_data;
    for (int b = 0; b < INDEX_BITS; b++) begin
      if (held_count[b]) begin
        rotated = (rotated >> (8 * (1 << b))) | (rotated << (8 * (IN_BYTES - (1 << b))));
      end
    end
  end
  assign total = held_count + align_count;
  assign word_full = total >= COUNT_BITS'(IN_BYTES);
  assign next_count = word_full ? total - COUNT_BITS'(IN_BYTES) : total;

  always_comb begin
    for (int i = 0; i < IN_BYTES; i++) begin
      first_word[8*i +: 8] = held_mask[i] ? held_bytes[8*i +: 8] : rotated[8*i +: 8];
      next_mask[IN_BYTES-1-i] = COUNT_BITS'(i) < next_count;
    end
  end

  always_comb begin
    for (int i = 0; i < IN_BYTES; i++) begin
      wrapped[8*i +: 8] = rotated[8*i +: 8] & {8{next_mask[i]}};
    end
  end

  // A clear drops every byte not yet sent, including the word in the align stage.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_bytes <= '0;
      held_count <= '0;
      held_mask <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= align_valid && word_full;
      if (align_valid) begin
        held_bytes <= word_full ? wrapped : first_word;
        held_count <= next_count;
        held_mask <= next_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid && word_full) begin
      out_data <= first_word;
    end
  end

endmodule
