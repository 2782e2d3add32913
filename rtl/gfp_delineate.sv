// GFP frame delineation on a byte stream delivered four bytes per word.
module gfp_delineate (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,        // payload word of a frame found in PRESYNC or SYNC
  output logic [31:0] out_data,
  output logic        out_deliver,      // frame is delivered
  output logic        out_type,         // type header of a delivered frame
  output logic        out_superblock,   // payload words 1 to 2193
  output logic        sync,
  output logic        header_error
);

  typedef enum logic [1:0] {
    HUNT    = 2'b00,
    PRESYNC = 2'b01,
    SYNC    = 2'b10
  } state_t;

  localparam logic [15:0] CLIENT_LENGTH = 16'd8796;
  localparam logic [11:0] CLIENT_WORDS = 12'd2199;
  localparam logic [11:0] FIRST_SUPERBLOCK_WORD = 12'd2198;
  localparam logic [11:0] LAST_SUPERBLOCK_WORD = 12'd6;

  // INPUT WORDS
  // The word registers are clock gated, which also keeps the stall signal off their enables.
  logic        current_valid;
  logic [31:0] current;
  logic        previous_valid;
  logic [31:0] previous;
  logic        current_clock;
  logic        shift_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= in_valid;
      if (current_valid) begin
        previous_valid <= 1'b1;
      end
    end
  end

  clock_gate current_gate (
    .clk     (clk),
    .enable  (advance && in_valid),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  clock_gate shift_gate (
    .clk     (clk),
    .enable  (advance && current_valid),
    .scan_en (scan_en),
    .gclk    (shift_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= in_data;
  end

  always_ff @(posedge shift_clock) begin
    previous <= current;
  end

  // HEADER CANDIDATES
  // A header that starts at byte k of the previous word ends in byte k - 1 of the current word.
  // All four are checked a stage ahead of the frame tracking, which then only selects one.
  logic [55:0]      window;
  logic [3:0][31:0] candidate;
  logic [3:0]       hec_match;
  logic [3:0]       header_ok;
  logic [3:0]       client;

  assign window = {previous, current[31:8]};

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign candidate[k] = window[55 - 8 * k -: 32] ^ 32'hB6AB31E0;
    assign client[k] = (candidate[k][31:16] == CLIENT_LENGTH);
    assign header_ok[k] = hec_match[k] && (client[k] || candidate[k][31:16] == '0);

    gfp_hec_check core_hec (
      .field (candidate[k][31:16]),
      .hec   (candidate[k][15:0]),
      .match (hec_match[k])
    );
  end

  // CHECK STAGE
  logic        check_valid;
  logic [55:0] check_window;
  logic [3:0]  check_ok;
  logic [3:0]  check_client;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= current_valid && previous_valid;
    end
  end

  always_ff @(posedge shift_clock) begin
    check_window <= window;
    check_ok <= header_ok;
    check_client <= client;
  end

  // HUNT SEARCH
  logic       hunt_hit;
  logic [1:0] hunt_offset;

  assign hunt_hit = (check_ok != '0);

  always_comb begin
    hunt_offset = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (check_ok[k]) begin
        hunt_offset = 2'(k);
      end
    end
  end

  // FRAME TRACKING
  // After a hunt the x^43 history is unknown until one client payload area has passed the
  // descrambler. Frames are delivered, and type headers checked, only once it is known, so an
  // idle frame found in HUNT holds back the client frame that follows it.
  state_t      state;
  logic [1:0]  offset;
  logic [11:0] remaining;
  logic        trusted;
  logic        deliver_frame;
  logic        step;
  logic        at_header;
  logic        aligned_ok;

  assign step = advance && check_valid;
  assign at_header = (remaining == '0);
  assign aligned_ok = check_ok[offset];
  assign sync = (state == SYNC);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      offset <= '0;
      remaining <= '0;
      trusted <= 1'b0;
      deliver_frame <= 1'b0;
    end else if (step) begin
      if (state == HUNT) begin
        if (hunt_hit) begin
          state <= PRESYNC;
          offset <= hunt_offset;
          remaining <= check_client[hunt_offset] ? CLIENT_WORDS : '0;
          trusted <= 1'b0;
          deliver_frame <= 1'b0;
        end
      end else if (at_header) begin
        if (aligned_ok) begin
          state <= SYNC;
          remaining <= check_client[offset] ? CLIENT_WORDS : '0;
          deliver_frame <= trusted;
        end else begin
          state <= HUNT;
          deliver_frame <= 1'b0;
        end
      end else begin
        remaining <= remaining - 1'b1;
        trusted <= 1'b1;
      end
    end
  end

  // PAYLOAD OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= step && (state != HUNT) && !at_header;
    end
  end

  logic output_clock;

  clock_gate output_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= check_window[55 - 8 * offset -: 32];
    out_deliver <= deliver_frame;
    out_type <= deliver_frame && (remaining == CLIENT_WORDS);
    out_superblock <= (remaining <= FIRST_SUPERBLOCK_WORD) && (remaining >= LAST_SUPERBLOCK_WORD);
  end

  // Pulses are cleared every cycle so that a stalled pipeline never repeats one.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_error <= 1'b0;
    end else begin
      header_error <= step && (state != HUNT) && at_header && !aligned_ok;
    end
  end

endmodule
