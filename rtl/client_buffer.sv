// Client buffer of one channel with its pacing accumulator and rate loop.
module client_buffer #(
  parameter int CHANNEL_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     run,         // the channel's client run is in progress
  input  logic                     wr_valid,
  input  logic [CHANNEL_WIDTH-1:0] wr_data,
  input  logic [23:0]              nominal,
  input  logic [3:0]               kp,
  input  logic [3:0]               ki,
  input  logic                     tick_in,
  input  logic                     use_tick_in,
  input  logic [7:0]               code_in,
  input  logic                     use_code_in,
  output logic                     tick_out,
  output logic [7:0]               code_out,
  output logic [31:0]              out_data,
  output logic                     out_valid,
  output logic [7:0]               pi_step,
  output logic [10:0]              fill,
  output logic                     underflow,
  output logic                     overflow,
  output logic                     started
);

  localparam int PIECES = 64 / CHANNEL_WIDTH;
  localparam int INDEX_WIDTH = (PIECES > 2) ? 2 : 1;

  // The end of a run empties the buffer and stops the pacer and the loop, so that every run
  // fills to half before reading starts. The output word and the sticky flags clear only on
  // reset and disable.
  logic clear;
  logic restart;

  assign clear = rst || !enable;
  assign restart = clear || !run;

  // WRITE STAGING

  logic [INDEX_WIDTH-1:0] piece_index;
  logic [63:0]            staging;
  logic                   staged;       // staging holds a complete word
  logic                   piece_write;

  assign piece_write = wr_valid && !restart;

  always_ff @(posedge clk) begin
    if (restart) begin
      piece_index <= '0;
      staged <= 1'b0;
    end else begin
      staged <= piece_write && piece_index == INDEX_WIDTH'(PIECES - 1);
      if (piece_write) begin
        piece_index <= piece_index + 1'b1;
      end
    end
  end

  // The first piece in time lands in the most significant bits.
  for (genvar slice = 0; slice < PIECES; slice++) begin : g_slice
    logic                     slice_clk;
    logic                     slice_enable;
    logic [CHANNEL_WIDTH-1:0] piece;

    assign slice_enable = piece_write && piece_index == INDEX_WIDTH'(slice);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slice_enable),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      piece <= wr_data;
    end

    assign staging[63 - slice * CHANNEL_WIDTH -: CHANNEL_WIDTH] = piece;
  end

  // PACING

  logic [23:0] phase;
  logic [24:0] phase_sum;
  logic [24:0] increment;
  logic        tick;

  assign phase_sum = {1'b0, phase} + increment;

  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= '0;
      tick <= 1'b0;
    end else begin
      phase <= phase_sum[23:0];
      tick <= phase_sum[24];
    end
  end

  assign tick_out = tick && started;

  // READ REQUEST

  logic       pace;
  logic       pop;
  logic       fetch;         // pop of the first half of a word reads its bank
  logic [9:0] read_half;     // next 32-bit word to pop

  assign pace = use_tick_in ? tick_in : tick_out;
  assign pop = pace && fill != '0;
  assign fetch = pop && !read_half[0];

  always_ff @(posedge clk) begin
    if (restart) begin
      read_half <= '0;
    end else if (pop) begin
      read_half <= read_half + 1'b1;
    end
  end

  // WRITE REQUEST

  logic        room;
  logic        accept;
  logic        blocked;
  logic        write_now;
  logic [8:0]  write_word;    // next 64-bit word to write
  logic        hold_valid;
  logic        hold_clk;
  logic [8:0]  hold_word;
  logic [63:0] hold_data;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign room = fill <= 11'd1022;
  assign accept = staged && room;
  assign blocked = accept && fetch && read_half[1] == write_word[0];
  assign write_now = hold_valid || (accept && !blocked);
  assign write_bank = hold_valid ? hold_word[0] : write_word[0];
  assign write_address = hold_valid ? hold_word[8:1] : write_word[8:1];
  assign write_data = hold_valid ? hold_data : staging;

  always_ff @(posedge clk) begin
    if (restart) begin
      write_word <= '0;
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= blocked;
      if (accept) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  // A blocked word is written in the next cycle without a check, because the
  // following fetch is at least two cycles later and goes to the other bank.
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (blocked),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= write_word;
    hold_data <= staging;
  end

  // RAM BANKS

  logic [1:0][63:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = fetch && read_half[1] == 1'(bank);
    assign write_here = write_now && write_bank == 1'(bank);
    assign address = read_here ? read_half[9:2] : write_address;

    sram_client u_ram (
      .clk     (clk),
      .ce_in   (read_here || write_here),
      .we_in   (write_here),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (bank_data[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(read_here && write_here));
      end
    end
  end

  // READ PIPELINE

  logic        fetch_valid;
  logic        fetch_bank;
  logic        pop_valid;
  logic        pop_odd;
  logic        select_valid;
  logic        select_odd;
  logic        word_clk;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_valid <= 1'b0;
      pop_valid <= 1'b0;
      select_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      pop_valid <= pop;
      select_valid <= pop_valid;
      out_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_half[1];
    pop_odd <= read_half[0];
    select_odd <= pop_odd;
  end

  // The whole word is registered after the bank mux, so its second half pops
  // without a second access and a bank is read at most once in four cycles.
  // This register also leaves the east-edge output register only the select.
  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= bank_data[fetch_bank];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_data <= '0;
    end else if (select_valid && !restart) begin
      out_data <= select_odd ? read_word[31:0] : read_word[63:32];
    end
  end

  // FILL AND FLAGS

  always_ff @(posedge clk) begin
    if (restart) begin
      fill <= '0;
    end else begin
      fill <= fill + (write_now ? 11'd2 : 11'd0) - (pop ? 11'd1 : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else if (!restart) begin
      if (pace && fill == '0) begin
        underflow <= 1'b1;
      end
      if (staged && !room) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      started <= 1'b0;
    end else if (use_tick_in ? tick_in : fill >= 11'd512) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(staged && hold_valid));
    end
  end

  // RATE LOOP

  rate_loop u_loop (
    .clk         (clk),
    .rst         (restart),
    .enable      (started),
    .fill        (fill),
    .nominal     (nominal),
    .kp          (kp),
    .ki          (ki),
    .code_in     (code_in),
    .use_code_in (use_code_in),
    .code        (code_out),
    .step        (pi_step),
    .increment   (increment)
  );

endmodule
