// Burst FIFO and gearbox from 32-bit words down to the channel width.

module narrow_stage #(
  parameter int CHANNEL_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [31:0]              in_data,
  output logic                     out_valid,
  output logic [CHANNEL_WIDTH-1:0] out_data
);

  localparam int DEPTH = 32;

  // FIFO POINTERS
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic       fifo_empty;
  logic       fifo_full;
  logic       fifo_pop;

  assign fifo_empty = write_ptr == read_ptr;
  assign fifo_full = write_ptr == {~read_ptr[5], read_ptr[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (in_valid && !fifo_full) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  // The channel input never stalls, so a word that finds the FIFO full is lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && fifo_full));
    end
  end

  // GATED ENTRIES
  logic [DEPTH-1:0][31:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : entry_gen
    logic        load;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign load = in_valid && !fifo_full && write_ptr[4:0] == 5'(e);

    clock_gate gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[e] = entry_q;
  end

  // GEARBOX
  // The bit buffer keeps its valid bits left aligned, with zeros behind them.
  logic [63:0] bit_buffer;
  logic [6:0]  bit_count;
  logic        emit;
  logic [63:0] after_emit;
  logic [6:0]  count_after_emit;
  logic [63:0] head_placed;

  assign emit = bit_count >= 7'(CHANNEL_WIDTH);
  assign after_emit = emit ? bit_buffer << CHANNEL_WIDTH : bit_buffer;
  assign count_after_emit = emit ? bit_count - 7'(CHANNEL_WIDTH) : bit_count;
  assign fifo_pop = !fifo_empty && count_after_emit <= 7'd32;
  assign head_placed = {entry[read_ptr[4:0]], 32'h0} >> count_after_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_buffer <= '0;
      bit_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      if (fifo_pop) begin
        bit_buffer <= after_emit | head_placed;
        bit_count <= count_after_emit + 7'd32;
      end else begin
        bit_buffer <= after_emit;
        bit_count <= count_after_emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= bit_buffer[63 -: CHANNEL_WIDTH];
    end
  end

endmodule
