`timescale 1ns/1ps

module lane_source #(
  parameter int LANE = 0
) (
  input  string       case_dir,
  input  int          file_lane,          // laneN.hex that this lane plays
  input  real         period_ns,          // 0 plays the case's own period
  input  real         phase_ns,
  input  int          first_word,         // first word of the file to drive
  input  real         lock_period_ns,     // period until switch_word, 0 for none
  input  int          switch_word,
  input  int          fast_from,          // lock_period_ns again from this word
  input  int          fast_until,         // up to this word
  input  logic        slow,               // period_ns at any word
  input  int          jump_word,          // next word to drive after a jump
  input  int          jump_count,         // a change jumps once
  input  int          noise,              // NOISE_* words instead of the file
  input  logic        hold,               // no clock edges while set
  input  logic        load,
  input  logic        drive,
  output logic        clk,
  output logic [31:0] data,
  output logic        loaded,
  output real         applied_period_ns,
  output int          index,              // next word to drive
  output int          word_count,
  output int          in_frame_word,      // first word at which IN_FRAME is declared, else -1
  output int          record_count,
  output int          record_word [64],
  output int          record_kind [64],
  output int          record_offset [64],
  output logic [2:0]  record_jc [64],     // {disagree, PJO stuff, NJO data}
  output longint      record_payload_bit [64],
  output realtime     record_time [64]
);

  localparam int          MAX_WORDS   = 131072;
  localparam int          MAX_RECORDS = 64;
  localparam int          FRAME_WORDS = 4080;
  localparam int          FRAME_BYTES = 16320;
  localparam logic [31:0] FAS_WORD    = 32'hF6F6F628;

  // Word sources other than the file
  localparam int NOISE_NONE  = 0;
  localparam int NOISE_PLAIN = 1;   // random words
  localparam int NOISE_FALSE = 2;   // random words and a lone F6F6F628 every 5,000 to 60,000 words

  // Record kinds, one per frame alignment check.
  localparam int FOUND     = 0;   // match in HUNT, PRESYNC entered
  localparam int CONFIRMED = 1;   // match in PRESYNC, IN_FRAME entered
  localparam int GOOD      = 2;
  localparam int ERRORED   = 3;
  localparam int LOST      = 4;   // fifth errored FAS in a row, OOF declared
  localparam int REJECTED  = 5;   // no match in PRESYNC

  logic [31:0] words [0:MAX_WORDS-1];
  logic [31:0] meta [0:63];
  logic [7:0]  keystream [0:FRAME_BYTES-1];
  logic [7:0]  overhead [MAX_RECORDS][64];

  task automatic fail(input string message);
    $display("BENCH FAIL lane %0d: %s", LANE, message);
    $fatal(1, "stopped at the first failed check");
  endtask

  function automatic logic [31:0] word_at(int position);
    if (position < 0 || position >= word_count)
      return 32'h0;
    return words[position];
  endfunction

  function automatic logic [31:0] aligned(int position, int offset);
    logic [63:0] window;
    window = {word_at(position - 1), word_at(position)};
    return window[63 - offset -: 32];
  endfunction

  // LOADING

  task automatic load_case();
    string path;
    int    handle;

    path = $sformatf("%s/meta.hex", case_dir);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    $readmemh(path, meta);

    word_count = int'(meta[5 + file_lane]);
    if (word_count <= 0 || word_count > MAX_WORDS)
      fail($sformatf("word count %0d in %s", word_count, path));
    path = $sformatf("%s/lane%0d.hex", case_dir, file_lane);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    $readmemh(path, words, 0, word_count - 1);

    applied_period_ns = period_ns > 0.0 ? period_ns : real'(meta[29 + file_lane]) / 1000.0;
    build_keystream();
    analyse();
  endtask

  // FRAME SCRAMBLER

  task automatic build_keystream();
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int position = 0; position < FRAME_BYTES; position++) begin
      keystream[position] = 8'h00;
      if (position >= 6) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          keystream[position][bit_index] = state[15];
          feedback = state[15] ^ state[11] ^ state[2] ^ state[0];
          state = {state[14:0], feedback};
        end
      end
    end
  endtask

  // REFERENCE FRAMER

  task automatic add_record(int position, int offset, int kind);
    if (record_count == MAX_RECORDS)
      return;
    record_word[record_count] = position;
    record_offset[record_count] = offset;
    record_kind[record_count] = kind;
    record_time[record_count] = 0;
    record_count++;
  endtask

  typedef enum int {HUNT, PRESYNC, IN_FRAME} framer_state_t;

  task automatic analyse();
    framer_state_t state;
    int            offset;
    int            next_check;
    int            errored_run;
    logic          match;

    state = HUNT;
    offset = 0;
    next_check = 0;
    errored_run = 0;
    record_count = 0;
    in_frame_word = -1;
    for (int position = 0; position < word_count; position++) begin
      case (state)
        HUNT: begin
          for (int candidate = 0; candidate < 32; candidate++) begin
            if (aligned(position, candidate) == FAS_WORD) begin
              offset = candidate;
              state = PRESYNC;
              next_check = position + FRAME_WORDS;
              add_record(position, offset, FOUND);
              break;
            end
          end
        end
        PRESYNC: begin
          if (position == next_check) begin
            if (aligned(position, offset) == FAS_WORD) begin
              state = IN_FRAME;
              errored_run = 0;
              next_check = position + FRAME_WORDS;
              if (in_frame_word < 0)
                in_frame_word = position;
              add_record(position, offset, CONFIRMED);
            end else begin
              state = HUNT;
              add_record(position, offset, REJECTED);
            end
          end
        end
        IN_FRAME: begin
          if (position == next_check) begin
            match = aligned(position, offset) == FAS_WORD;
            next_check = position + FRAME_WORDS;
            if (match) begin
              errored_run = 0;
              add_record(position, offset, GOOD);
            end else begin
              errored_run++;
              if (errored_run == 5) begin
                state = HUNT;
                add_record(position, offset, LOST);
              end else begin
                add_record(position, offset, ERRORED);
              end
            end
          end
        end
      endcase
    end

    decode_overhead();
  endtask

  // OVERHEAD AND JUSTIFICATION

  task automatic decode_overhead();
    logic [1:0] copies [3];
    logic [1:0] vote;
    int         byte_position;
    logic [31:0] word;
    longint     payload_bit;

    payload_bit = -1;
    for (int record = 0; record < record_count; record++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 16; column++) begin
          byte_position = FRAME_WORDS * row + column;
          word = aligned(record_word[record] + byte_position / 4, record_offset[record]);
          overhead[record][16 * row + column] = word[31 - 8 * (byte_position % 4) -: 8] ^ keystream[byte_position];
        end
      end

      for (int row = 0; row < 3; row++)
        copies[row] = overhead[record][16 * row + 15][1:0];
      vote = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
      record_jc[record][0] = vote == 2'b01;
      record_jc[record][1] = vote == 2'b11;
      record_jc[record][2] = copies[0] != copies[1] || copies[1] != copies[2];

      // Client bits count from the frame at which IN_FRAME is first declared.
      // An STM-64 frame carries 3792 payload columns in each of its 4 rows.
      if (record_word[record] == in_frame_word)
        payload_bit = 0;
      record_payload_bit[record] = payload_bit;
      if (payload_bit >= 0)
        payload_bit += 8 * (15168 + (record_jc[record][0] ? 1 : 0) - (record_jc[record][1] ? 1 : 0));
    end
  endtask

  // Returns the record whose overhead equals the 64 bytes read, else -1.
  function automatic int find_overhead(logic [7:0] bytes [64]);
    logic same;
    for (int record = 0; record < record_count; record++) begin
      if (record_kind[record] == REJECTED || record_kind[record] == LOST || record_kind[record] == ERRORED)
        continue;
      same = 1'b1;
      for (int offset = 0; offset < 64; offset++)
        if (overhead[record][offset] != bytes[offset])
          same = 1'b0;
      if (same)
        return record;
    end
    return -1;
  endfunction

  function automatic logic [7:0] overhead_byte(int record, int offset);
    return overhead[record][offset];
  endfunction

  // CLOCK AND DATA

  initial begin
    loaded = 1'b0;
    clk = 1'b0;
    data = 32'h0;
    index = 0;
    word_count = 0;
    applied_period_ns = 1.0;
    noise_state = 7 + LANE;
    wait (load);
    load_case();
    loaded = 1'b1;
  end

  // Edges are placed on an exact real-time grid, so periods finer than the
  // 1 ps resolution (a 100 ppm offset) hold on average. A lane may run at a
  // shorter period until it reaches switch_word, because lock takes a frame,
  // and again between fast_from and fast_until while a lane locks once more.
  initial begin
    realtime next_edge;
    wait (loaded);
    next_edge = $realtime + phase_ns;
    forever begin
      if (hold) begin
        wait (!hold);
        next_edge = $realtime + phase_ns;
      end
      #(next_edge - $realtime);
      clk = ~clk;
      if (!slow && lock_period_ns > 0.0 && (index < switch_word || (index >= fast_from && index < fast_until)))
        next_edge = next_edge + lock_period_ns / 2.0;
      else
        next_edge = next_edge + applied_period_ns / 2.0;
    end
  end

  int   timed_records = 0;
  logic driving = 1'b0;
  int   jumps_seen = 0;
  int   noise_state = 1;
  int   next_false = -1;

  // A false frame alignment word is found in HUNT and fails its check in
  // PRESYNC a frame later, because the next one comes at least 5,000 words on.
  function automatic logic [31:0] noise_word(input int position);
    if (noise == NOISE_FALSE && next_false < 0)
      next_false = position + 5000 + int'($unsigned($random(noise_state)) % 55001);
    if (noise == NOISE_FALSE && position == next_false) begin
      next_false = -1;
      return FAS_WORD;
    end
    return $random(noise_state);
  endfunction

  always @(posedge clk) begin
    int position;
    if (drive) begin
      position = driving ? index : first_word;
      if (jump_count != jumps_seen) begin
        jumps_seen = jump_count;
        position = jump_word;
        driving = 1'b0;
        timed_records = 0;
      end
      if (!driving)
        while (timed_records < record_count && record_word[timed_records] < position)
          timed_records++;
      driving = 1'b1;
      // The word changes on the edge itself, which saves a time step per word.
      // The design's input register still takes the word before it.
      data <= noise != NOISE_NONE ? noise_word(position) : word_at(position);
      if (timed_records < record_count && record_word[timed_records] == position) begin
        record_time[timed_records] = $realtime;
        timed_records++;
      end
      index <= position + 1;
    end
  end

endmodule
