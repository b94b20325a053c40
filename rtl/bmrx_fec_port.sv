// -----------------------------------------------------------------------------
// bmrx_fec_port.sv  Receive FIFO parser and word assembler
// -----------------------------------------------------------------------------
module bmrx_fec_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        rx_up,

  input  logic        rxf_valid,
  input  logic [17:0] rxf_data,
  output logic        rxf_pop,

  output logic        token_valid,
  output logic [1:0]  token_kind,
  output logic [63:0] token_data,
  output logic        token_fec,
  output logic        token_first,
  output logic        token_last,
  output logic [4:0]  token_words,
  output logic        token_closed,
  input  logic        token_accept
);

  localparam logic [1:0] ENTRY_DATA    = 2'd0;
  localparam logic [1:0] ENTRY_START   = 2'd1;
  localparam logic [1:0] ENTRY_END     = 2'd2;

  localparam logic [1:0] TOKEN_HEADER  = 2'd0;
  localparam logic [1:0] TOKEN_DATA    = 2'd1;
  localparam logic [1:0] TOKEN_PARITY  = 2'd2;
  localparam logic [1:0] TOKEN_TRAILER = 2'd3;

  localparam logic [2:0] STATUS_DISABLED = 3'd3;
  localparam logic [2:0] STATUS_CUT      = 3'd5;

  logic        in_burst;
  logic [1:0]  entry_count;
  logic [47:0] assembly;
  logic        burst_fec;
  logic [12:0] data_left;
  logic [4:0]  codeword_left;
  logic [2:0]  parity_left;
  logic [4:0]  codeword_words;

  // Entry decode
  logic [1:0]  entry_kind;
  logic [63:0] entry_word;
  logic        start_entry;
  logic        data_entry;
  logic        end_entry;
  logic        word_done;
  logic        completes;
  logic        cut_request;
  logic        cut_pending;
  logic        cut;
  logic        token_busy;
  logic        header_wait;

  assign entry_kind  = rxf_data[17:16];
  assign entry_word  = {assembly, rxf_data[15:0]};
  assign start_entry = entry_kind == ENTRY_START;
  assign data_entry  = entry_kind == ENTRY_DATA;
  assign end_entry   = entry_kind == ENTRY_END;
  assign word_done   = entry_count == 2'd3;
  assign completes   = in_burst ? (data_entry && word_done) || end_entry
                                : start_entry && word_done;

  // A receive reset can end while the token register still waits on the
  // arbiter, so the cut is held until the register is free. A START met inside
  // a burst cuts it as well, so it never joins the open burst.
  assign cut_request = in_burst && (!rx_up || (rxf_valid && start_entry));
  assign cut         = cut_pending && !token_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
    end else if (cut) begin
      cut_pending <= 1'b0;
    end else if (cut_request) begin
      cut_pending <= 1'b1;
    end
  end

  // A completing entry waits for a free token register, so nothing popped is
  // dropped. Entries also wait while a cut is owed.
  assign rxf_pop = rx_up && rxf_valid && !cut_request && !cut_pending && (!completes || !token_busy);

  // Word classification
  logic        first_word;
  logic [4:0]  span;
  logic        word_keep;
  logic [1:0]  word_kind;
  logic        word_first;
  logic        word_last;
  logic [4:0]  word_words;
  logic [4:0]  codeword_next;

  assign first_word    = codeword_left == 5'd0;
  assign span          = (data_left > 13'd27) ? 5'd27 : data_left[4:0];
  assign codeword_next = (first_word ? span : codeword_left) - 5'd1;

  always_comb begin
    word_keep  = 1'b0;
    word_kind  = TOKEN_DATA;
    word_first = 1'b0;
    word_last  = 1'b0;
    word_words = codeword_words;
    if (!burst_fec) begin
      word_keep = data_left != 13'd0;
      word_last = data_left == 13'd1;
    end else if (parity_left != 3'd0) begin
      word_keep = 1'b1;
      word_kind = TOKEN_PARITY;
      word_last = parity_left == 3'd1;
    end else if (data_left != 13'd0) begin
      word_keep  = 1'b1;
      word_first = first_word;
      if (first_word) begin
        word_words = span;
      end
    end
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst       <= 1'b0;
      entry_count    <= 2'd0;
      burst_fec      <= 1'b0;
      data_left      <= 13'd0;
      codeword_left  <= 5'd0;
      parity_left    <= 3'd0;
      codeword_words <= 5'd0;
    end else if (rxf_pop) begin
      if (!in_burst) begin
        if (start_entry) begin
          entry_count <= entry_count + 2'd1;
          if (word_done) begin
            in_burst      <= 1'b1;
            burst_fec     <= entry_word[54];
            data_left     <= entry_word[31:19];
            codeword_left <= 5'd0;
            parity_left   <= 3'd0;
          end
        end else begin
          entry_count <= 2'd0;
        end
      end else if (data_entry) begin
        entry_count <= entry_count + 2'd1;
        if (word_done && word_keep) begin
          if (word_kind == TOKEN_PARITY) begin
            parity_left <= parity_left - 3'd1;
          end else begin
            data_left <= data_left - 13'd1;
            if (burst_fec) begin
              codeword_left <= codeword_next;
              if (codeword_next == 5'd0) begin
                parity_left <= 3'd4;
              end
              if (first_word) begin
                codeword_words <= span;
              end
            end
          end
        end
      end else if (end_entry) begin
        in_burst    <= 1'b0;
        entry_count <= 2'd0;
      end
    end else if (cut) begin
      in_burst    <= 1'b0;
      entry_count <= 2'd0;
    end else if (!rx_up) begin
      entry_count <= 2'd0;
    end
  end

  // Assembly register
  logic assembly_load;
  logic assembly_clk;

  assign assembly_load = rxf_pop && (in_burst ? data_entry : start_entry);

  bmrx_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_load),
    .test_enable (test_en),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= entry_word[47:0];
  end

  // Token register. A header is offered only once the entry behind it is
  // seen, so that a grant closed without a burst (status 1 to 3) is known as
  // such and its header and trailer can share a chunk with its neighbours.
  // A cut resolves a waiting header as well, since no entry may follow.
  logic header_seen;

  assign token_busy  = token_valid || header_wait;
  assign header_seen = header_wait && (cut_request || cut_pending || (rx_up && rxf_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      header_wait <= 1'b0;
    end else if (token_accept) begin
      token_valid <= 1'b0;
    end else if (header_seen) begin
      token_valid <= 1'b1;
      header_wait <= 1'b0;
    end else if (cut) begin
      token_valid <= 1'b1;
    end else if (rxf_pop && completes) begin
      token_valid <= in_burst && (end_entry || word_keep);
      header_wait <= !in_burst;
    end
  end

  // Closed grant: the header is followed at once by a trailer of status 1 to 3
  logic closed_clk;

  bmrx_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (header_seen),
    .test_enable (test_en),
    .gclk        (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    token_closed <= !cut_request && !cut_pending && end_entry
                 && rxf_data[2:0] != 3'd0 && rxf_data[2:0] <= STATUS_DISABLED;
  end

  // Token contents, loaded through one clock gate
  logic        token_load;
  logic        token_clk;
  logic [1:0]  next_kind;
  logic [63:0] next_data;
  logic        next_fec;
  logic        next_first;
  logic        next_last;

  assign token_load = cut || (rxf_pop && completes);

  always_comb begin
    next_kind  = word_kind;
    next_data  = entry_word;
    next_fec   = burst_fec;
    next_first = word_first;
    next_last  = word_last;
    if (cut) begin
      next_kind  = TOKEN_TRAILER;
      next_data  = {13'd0, STATUS_CUT, 48'd0};
      next_first = 1'b0;
      next_last  = 1'b0;
    end else if (!in_burst) begin
      // A header leaves as grant word 0 without the profile's bits 63:55
      next_kind  = TOKEN_HEADER;
      next_data  = {9'd0, entry_word[54:0]};
      next_fec   = entry_word[54];
      next_first = 1'b0;
      next_last  = 1'b0;
    end else if (end_entry) begin
      next_kind  = TOKEN_TRAILER;
      next_data  = {13'd0, rxf_data[2:0], 1'b0, rxf_data[8], rxf_data[15:9], 39'd0};
      next_first = 1'b0;
      next_last  = 1'b0;
    end
  end

  bmrx_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (test_en),
    .gclk        (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_kind  <= next_kind;
    token_data  <= next_data;
    token_fec   <= next_fec;
    token_first <= next_first;
    token_last  <= next_last;
    token_words <= word_words;
  end

endmodule
