`timescale 1ns/1ps

module channel_checker #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        valid,
  input  logic [31:0] data,
  input  string       case_dir,
  input  int          file_channel,       // chanN.hex that this channel is held to
  input  logic        load,
  input  logic        check,
  input  int          arm_count,          // a change allows one resynchronisation
  input  logic        arm_skip,           // and lets it skip corrupted output
  input  logic        arm_restart,        // or return to an earlier start candidate
  input  logic        arm_unknown_history, // and descramble from an unknown history
  output logic        loaded,
  output logic        locked,
  output int          start_index,
  output longint      start_position,     // expected bit at which the output started
  output longint      resync_position,    // expected bit of the last resynchronisation
  output longint      resync_output,      // output bit at which it was found
  output int          resync_history,     // HISTORY_* with which it was found
  output logic        resync_zero_match,  // and it also matched from zero history
  output realtime     resync_time,
  output int          words_compared,
  output int          words_since_resync,
  output int          resyncs,
  output logic        awaiting_resync,
  output int          words_received
);

  localparam int MAX_WORDS   = 131072;
  localparam int MAX_STARTS  = 1024;
  localparam longint MATCH_BITS  = 128;
  localparam longint SPLICE_BACK = 96;   // bits of the old stream that may match the new one by chance

  // Descrambler history at a start
  localparam int HISTORY_ZERO    = 0;
  localparam int HISTORY_OUTPUT  = 1;    // the 58 payload bits of the output before it
  localparam int HISTORY_UNKNOWN = 2;    // taken from the new run itself, as a client would
  localparam int UNKNOWN_BITS    = 58;

  logic [31:0] expected [0:MAX_WORDS-1];
  logic [31:0] received [0:MAX_WORDS-1];
  logic [31:0] starts [0:MAX_STARTS-1];
  logic [31:0] meta [0:63];
  longint      expected_bits;
  int          start_count;
  logic        fc_client;

  typedef enum int {IDLE, SEEK, TRACK, RESYNC, DONE} checker_state_t;
  checker_state_t state;

  longint      received_bits;
  longint      out_position;              // next received bit to compare
  longint      expected_position;         // expected bit that it must equal
  int          block_phase;               // expected_position mod 66
  logic [57:0] history;                   // last scrambled payload bits, newest in bit 0
  logic [57:0] word_history;
  int          word_phase;
  longint      compared_bits;
  longint      bits_since_resync;
  longint      mismatch_out;
  longint      mismatch_expected;
  longint      search_position;
  longint      search_floor;
  logic        armed;
  logic        skip_mode;
  logic        restart_mode;
  logic        unknown_mode;
  int          unknown_left;              // payload bits still to pass uncompared
  int          arms_seen;

  assign words_compared = int'(compared_bits / 32);
  assign words_since_resync = int'(bits_since_resync / 32);
  assign words_received = int'(received_bits / 32);

  task automatic fail(input string message);
    $display("BENCH FAIL channel %0d: %s", CHANNEL, message);
    $fatal(1, "stopped at the first failed check");
  endtask

  // LOADING

  task automatic read_file(input string path, output logic ok);
    int handle;
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (ok)
      $fclose(handle);
    else
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_case();
    string path;
    logic  ok;
    int    client;

    path = $sformatf("%s/meta.hex", case_dir);
    read_file(path, ok);
    $readmemh(path, meta);
    client = int'(meta[1 + file_channel]);
    fc_client = client == 1;
    expected_bits = longint'(meta[9 + file_channel]);
    start_count = int'(meta[33 + file_channel]);
    if (expected_bits < MATCH_BITS || expected_bits > 64'(MAX_WORDS) * 32)
      fail($sformatf("expected stream of %0d bits in %s", expected_bits, path));
    if (start_count < 1 || start_count > MAX_STARTS)
      fail($sformatf("%0d start candidates in %s", start_count, path));

    path = $sformatf("%s/chan%0d.hex", case_dir, file_channel);
    read_file(path, ok);
    $readmemh(path, expected, 0, int'((expected_bits + 31) / 32) - 1);
    path = $sformatf("%s/chan%0d_starts.hex", case_dir, file_channel);
    read_file(path, ok);
    $readmemh(path, starts, 0, start_count - 1);

    // Sync headers are located from the expected position, so every
    // FC-1200 start must fall on a 66-bit block boundary.
    if (fc_client)
      for (int candidate = 0; candidate < start_count; candidate++)
        if (starts[candidate] % 66 != 0)
          fail($sformatf("start candidate %0d at bit %0d is not on a 66-bit block", candidate, starts[candidate]));
  endtask

  // BIT ACCESS

  function automatic logic received_bit(longint position);
    return received[int'(position >> 5)][31 - int'(position & 31)];
  endfunction

  function automatic logic expected_bit(longint position);
    return expected[int'(position >> 5)][31 - int'(position & 31)];
  endfunction

  function automatic logic [31:0] expected_word(longint position);
    logic [31:0] word;
    for (longint bit_index = 0; bit_index < 32; bit_index++)
      word[31 - int'(bit_index)] = (position + bit_index >= 0 && position + bit_index < expected_bits) ? expected_bit(position + bit_index) : 1'b0;
    return word;
  endfunction

  // The FC-1200 output is scrambled with x^58 + x^39 + 1 over the 64 payload
  // bits of each block. Descrambling keeps the sync header out of the history.
  function automatic logic descramble(logic scrambled, int phase, inout logic [57:0] state);
    logic plain;
    plain = scrambled;
    if (fc_client && phase >= 2) begin
      plain = scrambled ^ state[38] ^ state[57];
      state = {state[56:0], scrambled};
    end
    return plain;
  endfunction

  // The client's descrambler holds the last 58 scrambled payload bits that
  // it received, which skip the sync headers of the blocks before.
  function automatic logic [57:0] output_history(longint out_start, int phase);
    logic [57:0] state;
    longint      position;
    int          back_phase;
    int          taken;
    state = '0;
    position = out_start - 1;
    back_phase = phase == 0 ? 65 : phase - 1;
    taken = 0;
    while (taken < 58 && position >= 0) begin
      if (back_phase >= 2) begin
        state[taken] = received_bit(position);
        taken++;
      end
      position--;
      back_phase = back_phase == 0 ? 65 : back_phase - 1;
    end
    return state;
  endfunction

  // With an unknown history the first 58 payload bits only fill the state.
  // After GFP alone has left SYNC the rescrambler goes on from blocks that the
  // client buffer emptied at the drop-out, so no client can decode them.
  function automatic logic stream_matches(longint out_start, longint expected_start, int history_kind);
    logic [57:0] state;
    int          phase;
    int          skipped;
    logic        plain;
    phase = int'(expected_start % 66);
    state = history_kind == HISTORY_OUTPUT ? output_history(out_start, phase) : '0;
    skipped = history_kind == HISTORY_UNKNOWN ? 0 : UNKNOWN_BITS;
    for (longint bit_index = 0; bit_index < MATCH_BITS; bit_index++) begin
      plain = descramble(received_bit(out_start + bit_index), phase, state);
      if (skipped < UNKNOWN_BITS && phase >= 2)
        skipped++;
      else if (plain != expected_bit(expected_start + bit_index))
        return 1'b0;
      phase = phase == 65 ? 0 : phase + 1;
    end
    return 1'b1;
  endfunction

  // START AND RESYNCHRONISATION

  task automatic lock_at(longint out_start, int candidate, int history_kind);
    out_position = out_start;
    expected_position = longint'(starts[candidate]);
    block_phase = int'(expected_position % 66);
    history = history_kind == HISTORY_OUTPUT ? output_history(out_start, block_phase) : '0;
    unknown_left = history_kind == HISTORY_UNKNOWN ? UNKNOWN_BITS : 0;
    state = TRACK;
    search_floor = out_start;
  endtask

  task automatic seek();
    if (received_bits < MATCH_BITS)
      return;
    for (int candidate = 0; candidate < start_count; candidate++) begin
      if (longint'(starts[candidate]) + MATCH_BITS > expected_bits)
        break;
      if (stream_matches(0, longint'(starts[candidate]), HISTORY_ZERO)) begin
        lock_at(0, candidate, HISTORY_ZERO);
        start_index = candidate;
        start_position = longint'(starts[candidate]);
        locked = 1'b1;
        armed = 1'b0;
        awaiting_resync = 1'b0;
        $display("channel %0d: start candidate %0d (bit %0d)", CHANNEL, candidate, starts[candidate]);
        return;
      end
    end
    fail($sformatf("first output words %08h %08h %08h %08h match no start candidate",
                   received[0], received[1], received[2], received[3]));
  endtask

  // After a disturbance that the bench caused, the stream may end at any bit
  // and continue from a later start candidate. Only the splice point and the
  // candidate are searched for. In skip mode corrupted output may come between.
  // An FC-1200 restart is tried from zero history and from the output's
  // history, or only from an unknown one where the bench asks for it.
  task automatic resync();
    longint limit;
    longint old_position;
    int     history_kind;
    forever begin
      limit = received_bits - MATCH_BITS;
      if (!skip_mode && mismatch_out < limit)
        limit = mismatch_out;
      if (search_position > limit)
        break;
      old_position = search_position < mismatch_out ? mismatch_expected - (mismatch_out - search_position) : mismatch_expected;
      for (int candidate = 0; candidate < start_count; candidate++) begin
        if (!restart_mode && longint'(starts[candidate]) <= old_position)
          continue;
        if (longint'(starts[candidate]) + MATCH_BITS > expected_bits)
          break;
        for (int option = 0; option < (fc_client ? 2 : 1); option++) begin
          if (unknown_mode && fc_client)
            history_kind = option == 0 ? HISTORY_UNKNOWN : -1;
          else
            history_kind = option == 1 && search_position >= 58 ? HISTORY_OUTPUT : HISTORY_ZERO;
          if (history_kind < 0)
            continue;
          if (stream_matches(search_position, longint'(starts[candidate]), history_kind)) begin
            resync_zero_match = history_kind == HISTORY_ZERO
                                || stream_matches(search_position, longint'(starts[candidate]), HISTORY_ZERO);
            lock_at(search_position, candidate, history_kind);
            armed = 1'b0;
            awaiting_resync = 1'b0;
            resyncs++;
            resync_position = longint'(starts[candidate]);
            resync_output = search_position;
            resync_history = history_kind;
            resync_time = $realtime;
            bits_since_resync = 0;
            $display("channel %0d: resynchronised at output bit %0d to start candidate %0d (bit %0d) at %0.1f ns",
                     CHANNEL, search_position, candidate, starts[candidate], $realtime);
            return;
          end
        end
      end
      search_position++;
    end
    if (!skip_mode && search_position > mismatch_out)
      report_mismatch(mismatch_out, mismatch_expected, "no later start candidate follows the mismatch");
  endtask

  // COMPARISON

  task automatic report_mismatch(longint out_at, longint expected_at, string note);
    longint      word_start;
    logic [57:0] state;
    int          phase;
    logic [31:0] actual;
    word_start = out_at & ~longint'(31);
    if (word_start < search_floor)
      word_start = search_floor;
    state = word_history;
    phase = word_phase;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      actual[31 - bit_index] = descramble(received_bit(word_start + longint'(bit_index)), phase, state);
      phase = phase == 65 ? 0 : phase + 1;
    end
    fail($sformatf("output word %0d (expected word at bit %0d): expected %08h actual %08h, first difference at bit %0d, %s",
                   word_start / 32, expected_at - (out_at - word_start),
                   expected_word(expected_at - (out_at - word_start)), actual, out_at - word_start, note));
  endtask

  task automatic track();
    logic plain;
    logic skipped;
    while (state == TRACK && out_position < received_bits) begin
      if (expected_position >= expected_bits) begin
        state = DONE;
        return;
      end
      if (out_position % 32 == 0 || out_position == search_floor) begin
        word_history = history;
        word_phase = block_phase;
      end
      plain = descramble(received_bit(out_position), block_phase, history);
      skipped = unknown_left > 0 && block_phase >= 2;
      if (skipped) begin
        unknown_left--;
      end else if (plain != expected_bit(expected_position)) begin
        if (!armed)
          report_mismatch(out_position, expected_position, "no resynchronisation allowed here");
        state = RESYNC;
        mismatch_out = out_position;
        mismatch_expected = expected_position;
        search_position = out_position - SPLICE_BACK;
        if (search_position < search_floor)
          search_position = search_floor;
        return;
      end
      out_position++;
      expected_position++;
      block_phase = block_phase == 65 ? 0 : block_phase + 1;
      if (!skipped) begin
        compared_bits++;
        bits_since_resync++;
      end
    end
  endtask

  // MAIN

  initial begin
    loaded = 1'b0;
    locked = 1'b0;
    start_index = -1;
    start_position = -1;
    resync_position = -1;
    resync_output = -1;
    resync_history = HISTORY_ZERO;
    resync_zero_match = 1'b0;
    unknown_mode = 1'b0;
    unknown_left = 0;
    resync_time = 0.0;
    resyncs = 0;
    awaiting_resync = 1'b0;
    armed = 1'b0;
    skip_mode = 1'b0;
    restart_mode = 1'b0;
    arms_seen = 0;
    state = IDLE;
    received_bits = 0;
    compared_bits = 0;
    bits_since_resync = 0;
    search_floor = 0;
    word_history = '0;
    word_phase = 0;
    wait (load);
    load_case();
    loaded = 1'b1;
  end

  // A mismatch can follow a resynchronisation within one word, so the two
  // steps alternate until neither moves on.
  always @(posedge clk) begin
    logic progress;
    if (arm_count != arms_seen) begin
      arms_seen = arm_count;
      armed = 1'b1;
      skip_mode = arm_skip;
      restart_mode = arm_restart;
      unknown_mode = arm_unknown_history;
      awaiting_resync = 1'b1;
      // a run that outlasted its file may still restart where skipping is allowed
      if (state == DONE && skip_mode) begin
        state = RESYNC;
        mismatch_out = out_position;
        mismatch_expected = expected_bits;
        search_position = out_position;
      end
    end

    if (check && valid && loaded) begin
      if (received_bits < 64'(MAX_WORDS) * 32) begin
        received[int'(received_bits / 32)] = data;
        received_bits += 32;
      end
      if (state == IDLE)
        state = SEEK;
      if (state == SEEK)
        seek();
      progress = 1'b1;
      while (progress) begin
        progress = 1'b0;
        if (state == RESYNC) begin
          resync();
          progress = state == TRACK;
        end
        if (state == TRACK) begin
          track();
          progress = state == RESYNC;
        end
      end
    end
  end

endmodule
