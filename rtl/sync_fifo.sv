// Single-clock flop FIFO with a fill count.
module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int ADDRESS_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [ADDRESS_BITS-1:0] LAST = ADDRESS_BITS'(DEPTH - 1);

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;   // one-hot head entry
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    pop;

  assign full = (count == COUNT_BITS'(DEPTH));
  assign empty = (count == '0);
  assign push = write && !full;
  assign pop = read && !empty;

  // STORAGE
  // The head is selected by a one-hot pointer, so each select bit drives only WIDTH gates.
  logic [DEPTH-1:0][WIDTH-1:0] selected;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate entry_gate (
      .clk     (clk),
      .enable  (push && write_pointer == ADDRESS_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign selected[i] = {WIDTH{read_select[i]}} & entry;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | selected[i];
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
