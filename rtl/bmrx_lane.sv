// -----------------------------------------------------------------------------
// bmrx_lane.sv  Burst-mode lane front end
// -----------------------------------------------------------------------------
module bmrx_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  samples,
  input  logic         enable,
  input  logic         frame_start,
  input  logic         grant_valid,
  input  logic [127:0] grant_data,
  input  logic [1:0]   grant_waits,
  output logic         grant_pop,
  output logic         rxf_push,
  output logic [17:0]  rxf_data,
  input  logic         rxf_full
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [2:0] STATUS_COMPLETE = 3'd0;
  localparam logic [2:0] STATUS_NO_DELIM = 3'd1;
  localparam logic [2:0] STATUS_LATE     = 3'd2;
  localparam logic [2:0] STATUS_DISABLED = 3'd3;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd4;

  localparam logic [6:0] LOCK_TRANSITIONS = 7'd60;
  localparam logic [6:0] CODEWORD_LAST    = 7'd107;
  localparam logic [4:0] PARITY_WORDS     = 5'd16;

  // A delimiter whose last bit is on the pins in cycle P shows in found_q in
  // cycle P + 3, so the search deadline is pushed out by that latency.
  localparam logic [6:0] SEARCH_EXTRA     = 7'd9;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    PAYLOAD,
    CLOSE
  } state_t;

  // ---------------------------------------------------------------------------
  // Bit counting
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pairs  [8];
    logic [2:0] quads  [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  function automatic logic [5:0] ones32(input logic [31:0] bits);
    return {1'b0, ones16(bits[31:16])} + {1'b0, ones16(bits[15:0])};
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  state_t      state_q;

  logic [31:0] samples_q;
  logic [15:0] phase_word [2];
  logic [15:0] next_word  [2];
  logic [46:0] history_q  [2];
  logic [78:0] stream_q;

  logic [4:0]  transitions_q [2][4];
  logic [6:0]  transition_sum [2];
  logic [1:0]  phase_hit;
  logic        phase_sel_q;
  logic        phase_sel_next;
  logic        phase_lock;
  logic        lock_now;

  logic [63:0] delimiter_q;
  logic [4:0]  threshold_q;
  logic        fec_q;

  logic [5:0]  half_count_q [16][2];
  logic        window_valid_q;
  logic [6:0]  mismatches [16];
  logic [15:0] window_hit;
  logic [15:0] hit_prefix;
  logic [15:0] first_hit;
  logic [3:0]  first_offset;
  logic [4:0]  first_mismatches;
  logic        found_q;
  logic [3:0]  offset_q;
  logic [4:0]  found_mismatches_q;
  logic [4:0]  lock_mismatches_q;

  logic [31:0] align_window;
  logic [15:0] aligned;
  logic [57:0] keystream_q;
  logic [15:0] keystream_next;

  logic [16:0] frame_timer_q;
  logic [1:0]  frame_count_q;
  logic [1:0]  tag_delta;
  logic        grant_due;
  logic        grant_late;
  logic        grant_refused;
  logic        take_refused;
  logic        take_armed;
  logic        grant_take;
  logic [2:0]  refused_status;

  logic [6:0]  search_left_q;
  logic        delimiter_found;
  logic        search_timeout;
  logic [14:0] data_left_q;
  logic [6:0]  codeword_words_q;
  logic [4:0]  parity_left_q;
  logic        in_parity;
  logic        payload_word;
  logic        last_word;
  logic        close_request;
  logic [2:0]  close_base;
  logic [2:0]  close_status;
  logic [2:0]  close_pending_q;
  logic [4:0]  close_mismatches;
  logic        can_close;
  logic        overflow_q;

  logic [2:0]  start_left_q;
  logic        end_pending_q;
  logic        end_first_q;
  logic [15:0] end_word_q;
  logic [15:0] end_word;
  logic [15:0] start_word;
  logic        out_valid_q;
  logic [1:0]  out_kind_q;
  logic [15:0] out_word_q;
  logic        out_free;
  logic        data_dropped;
  logic        data_lost;
  logic        take_end;
  logic        take_start;
  logic        take_data;

  // ---------------------------------------------------------------------------
  // Input register and phase streams
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    samples_q <= samples;
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      phase_word[0][j] = samples_q[2*j+1];
      phase_word[1][j] = samples_q[2*j];
      next_word[0][j]  = samples[2*j+1];
      next_word[1][j]  = samples[2*j];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      history_q[p] <= {history_q[p][30:0], phase_word[p]};
    end
  end

  // The chosen stream (bit 78 earliest) is registered ahead of the
  // correlator and picked with the next select, so the select fanout stays
  // out of the mismatch count stage.
  always_ff @(posedge clk) begin
    if (phase_sel_next) begin
      stream_q <= {history_q[1], phase_word[1], next_word[1]};
    end else begin
      stream_q <= {history_q[0], phase_word[0], next_word[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Phase picker
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      transitions_q[p][0] <= ones16(phase_word[p] ^ {history_q[p][0], phase_word[p][15:1]});
      for (int k = 1; k < 4; k++) begin
        transitions_q[p][k] <= transitions_q[p][k-1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      transition_sum[p] = {2'b00, transitions_q[p][0]} + {2'b00, transitions_q[p][1]}
                        + {2'b00, transitions_q[p][2]} + {2'b00, transitions_q[p][3]};
      phase_hit[p] = transition_sum[p] >= LOCK_TRANSITIONS;
    end
  end

  assign lock_now       = state_q == SEARCH && !phase_lock && phase_hit != 2'b00;
  assign phase_sel_next = lock_now ? !phase_hit[0] : phase_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_sel_q <= 1'b0;
    end else begin
      phase_sel_q <= phase_sel_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_lock <= 1'b0;
    end else if (take_armed || (close_request && can_close)) begin
      phase_lock <= 1'b0;
    end else if (lock_now) begin
      phase_lock <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delimiter correlator
  // ---------------------------------------------------------------------------
  // Window o ends on bit o of the newest word (bit 15 - o of stream_q). Stage
  // one counts mismatches per 32-bit half, stage two adds and compares.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 16; o++) begin
      half_count_q[o][1] <= ones32(stream_q[78-o -: 32] ^ delimiter_q[63:32]);
      half_count_q[o][0] <= ones32(stream_q[46-o -: 32] ^ delimiter_q[31:0]);
    end
  end

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      mismatches[o] = {1'b0, half_count_q[o][1]} + {1'b0, half_count_q[o][0]};
      window_hit[o] = mismatches[o] <= {2'b00, threshold_q};
    end
  end

  // Earliest hit. A threshold is at most 31, so a hit count fits in 5 bits.
  always_comb begin
    hit_prefix = window_hit;
    for (int level = 0; level < 4; level++) begin
      hit_prefix = hit_prefix | (hit_prefix << (1 << level));
    end
    first_hit        = window_hit & ~(hit_prefix << 1);
    first_offset     = 4'd0;
    first_mismatches = 5'd0;
    for (int o = 0; o < 16; o++) begin
      first_offset     = first_offset | (first_hit[o] ? 4'(o) : 4'd0);
      first_mismatches = first_mismatches | (first_hit[o] ? mismatches[o][4:0] : 5'd0);
    end
  end

  // Only windows taken on the locked phase count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      found_q        <= 1'b0;
    end else begin
      window_valid_q <= phase_lock;
      found_q        <= window_hit != 16'd0 && window_valid_q && phase_lock;
    end
  end

  // Offset and count hold while the payload runs
  always_ff @(posedge clk) begin
    if (!payload_word) begin
      offset_q           <= first_offset;
      found_mismatches_q <= first_mismatches;
    end
  end

  // ---------------------------------------------------------------------------
  // Aligner and descrambler
  // ---------------------------------------------------------------------------
  assign align_window = stream_q[47:16];
  assign aligned      = 16'(align_window >> (4'd15 - offset_q));

  // Keystream state holds the next 58 bits, k[n] in bit 57
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keystream_next[15-j] = keystream_q[57-j] ^ keystream_q[38-j];
    end
  end

  always_ff @(posedge clk) begin
    if (payload_word) begin
      keystream_q <= {keystream_q[41:0], keystream_next};
    end else if (state_q != PAYLOAD) begin
      keystream_q <= {58{1'b1}};
    end
  end

  // ---------------------------------------------------------------------------
  // Frame timer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_timer_q <= 17'd0;
      frame_count_q <= 2'd0;
    end else if (frame_start) begin
      frame_timer_q <= 17'd0;
      frame_count_q <= frame_count_q + 2'd1;
    end else if (frame_timer_q != {17{1'b1}}) begin
      frame_timer_q <= frame_timer_q + 17'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant handling
  // ---------------------------------------------------------------------------
  // A grant reaches the lane's side of its FIFO after the lane has counted
  // every frame start before its transfer, and before the second one after
  // it. Its tag names a frame at most two frame starts after the transfer. So
  // a grant that waited there through the last three frame starts has passed
  // its frame, and one that waited through the last two is at most due, in
  // which case a tag delta of 1 or 2 means a passed frame.
  assign tag_delta      = grant_data[18:17] - frame_count_q;
  assign grant_due      = tag_delta == 2'd0 && frame_timer_q == grant_data[16:0];
  assign grant_late     = grant_waits == 2'd3
                       || (grant_waits == 2'd2 && tag_delta != 2'd0)
                       || tag_delta == 2'd3
                       || (tag_delta == 2'd0 && frame_timer_q > grant_data[16:0]);
  assign grant_refused  = !enable || grant_late;
  assign refused_status = !enable ? STATUS_DISABLED : STATUS_LATE;

  // The head grant stays in the grant FIFO until its last START entry is
  // taken, so the START words come from the FIFO's own head register. A
  // nonzero start_left_q marks the head as taken. A refused grant queues its
  // own END, so it waits for the previous one.
  assign take_refused = state_q == IDLE && grant_valid && grant_refused && start_left_q == 3'd0 && !end_pending_q;
  assign take_armed   = state_q == IDLE && grant_valid && !grant_refused && grant_due && start_left_q == 3'd0;
  assign grant_take   = take_refused || take_armed;
  assign grant_pop    = take_start && start_left_q == 3'd1;

  // Search and payload fields
  always_ff @(posedge clk) begin
    if (take_armed) begin
      delimiter_q <= grant_data[127:64];
      threshold_q <= grant_data[59:55];
      fec_q       <= grant_data[54];
    end
  end

  // ---------------------------------------------------------------------------
  // Burst control
  // ---------------------------------------------------------------------------
  assign delimiter_found = state_q == SEARCH && found_q;
  assign search_timeout  = state_q == SEARCH && !found_q && search_left_q == 7'd0;
  assign in_parity       = parity_left_q != 5'd0;
  assign payload_word    = state_q == PAYLOAD || (delimiter_found && data_left_q != 15'd0);
  assign last_word       = in_parity ? parity_left_q == 5'd1 && data_left_q == 15'd0
                                     : data_left_q == 15'd1 && !fec_q;

  always_comb begin
    close_request = 1'b0;
    close_base    = STATUS_COMPLETE;
    case (state_q)
      SEARCH: begin
        if (delimiter_found && data_left_q == 15'd0) begin
          close_request = 1'b1;
        end else if (search_timeout) begin
          close_request = 1'b1;
          close_base    = STATUS_NO_DELIM;
        end
      end
      PAYLOAD: begin
        close_request = last_word;
      end
      CLOSE: begin
        close_request = 1'b1;
        close_base    = close_pending_q;
      end
      default: begin
        close_request = 1'b0;
      end
    endcase
  end

  assign close_status = close_base == STATUS_COMPLETE && (overflow_q || data_lost || data_dropped)
                      ? STATUS_OVERFLOW : close_base;
  assign can_close    = !end_pending_q || take_end;

  // A burst without payload closes in the cycle that finds its delimiter
  assign close_mismatches = delimiter_found ? found_mismatches_q : lock_mismatches_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_armed) begin
            state_q <= SEARCH;
          end
        end
        SEARCH, PAYLOAD, CLOSE: begin
          if (close_request && can_close) begin
            state_q <= IDLE;
          end else if (close_request) begin
            state_q <= CLOSE;
          end else if (delimiter_found) begin
            state_q <= PAYLOAD;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (close_request && state_q != CLOSE) begin
      close_pending_q <= close_base;
    end
  end

  // Search deadline
  always_ff @(posedge clk) begin
    if (take_armed) begin
      search_left_q <= {1'b0, grant_data[63:60], 2'b00} + SEARCH_EXTRA;
    end else if (search_left_q != 7'd0) begin
      search_left_q <= search_left_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_armed) begin
      lock_mismatches_q <= 5'd0;
    end else if (delimiter_found) begin
      lock_mismatches_q <= found_mismatches_q;
    end
  end

  // Payload length, FEC codewords of up to 108 data words and 16 parity words
  always_ff @(posedge clk) begin
    if (take_armed) begin
      data_left_q      <= {grant_data[31:19], 2'b00};
      codeword_words_q <= 7'd0;
      parity_left_q    <= 5'd0;
    end else if (payload_word) begin
      if (in_parity) begin
        parity_left_q <= parity_left_q - 5'd1;
      end else begin
        data_left_q <= data_left_q - 15'd1;
        if (fec_q && (codeword_words_q == CODEWORD_LAST || data_left_q == 15'd1)) begin
          codeword_words_q <= 7'd0;
          parity_left_q    <= PARITY_WORDS;
        end else begin
          codeword_words_q <= codeword_words_q + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (grant_take) begin
      overflow_q <= 1'b0;
    end else if (data_lost || data_dropped) begin
      overflow_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO writer
  // ---------------------------------------------------------------------------
  // START and END entries wait for room, DATA entries are dropped when the
  // FIFO is full. An END still pending from the previous burst goes ahead of
  // the START entries of the next one.
  assign out_free     = !out_valid_q || !rxf_full || out_kind_q == KIND_DATA;
  assign data_dropped = out_valid_q && rxf_full && out_kind_q == KIND_DATA;
  assign take_end     = out_free && end_pending_q && (end_first_q || start_left_q == 3'd0);
  assign take_start   = out_free && !take_end && start_left_q != 3'd0;

  // The first DATA entry dropped or lost ends the burst's writes, so the core
  // side never packs entries of two line words into one payload word. It
  // discards the entries of the word that the cut leaves incomplete.
  assign take_data    = out_free && !take_end && start_left_q == 3'd0 && payload_word
                     && !overflow_q && !data_dropped;
  assign data_lost    = payload_word && !take_data;

  always_comb begin
    case (start_left_q)
      3'd4:    start_word = grant_data[63:48];
      3'd3:    start_word = grant_data[47:32];
      3'd2:    start_word = grant_data[31:16];
      default: start_word = grant_data[15:0];
    endcase
  end

  assign end_word = end_word_q[2:0] == STATUS_COMPLETE && data_dropped
                  ? {end_word_q[15:3], STATUS_OVERFLOW} : end_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_left_q  <= 3'd0;
      end_pending_q <= 1'b0;
      end_first_q   <= 1'b0;
    end else begin
      if (grant_take) begin
        start_left_q <= 3'd4;
      end else if (take_start) begin
        start_left_q <= start_left_q - 3'd1;
      end
      if (take_refused || (close_request && can_close)) begin
        end_pending_q <= 1'b1;
        end_first_q   <= 1'b0;
      end else if (take_end) begin
        end_pending_q <= 1'b0;
        end_first_q   <= 1'b0;
      end else if (take_armed) begin
        end_first_q   <= end_pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_refused) begin
      end_word_q <= {7'd0, 1'b0, 5'd0, refused_status};
    end else if (close_request && can_close) begin
      end_word_q <= {2'b00, close_mismatches, phase_lock && phase_sel_q, 5'd0, close_status};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (take_end || take_start || take_data) begin
      out_valid_q <= 1'b1;
    end else if (out_free) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_end) begin
      out_kind_q <= KIND_END;
      out_word_q <= end_word;
    end else if (take_start) begin
      out_kind_q <= KIND_START;
      out_word_q <= start_word;
    end else if (take_data) begin
      out_kind_q <= KIND_DATA;
      out_word_q <= aligned ^ keystream_q[57:42];
    end
  end

  assign rxf_push = out_valid_q && !rxf_full;
  assign rxf_data = {out_kind_q, out_word_q};

endmodule
