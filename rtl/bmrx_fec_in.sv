// -----------------------------------------------------------------------------
// bmrx_fec_in.sv  Codeword arbiter, block pool and ordered readout
// -----------------------------------------------------------------------------
module bmrx_fec_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             rx_up,

  // Receive FIFOs
  input  logic [3:0]       rxf_valid,
  input  logic [3:0][17:0] rxf_data,
  output logic [3:0]       rxf_pop,

  // Codeword pool
  output logic             cw_we,
  output logic [6:0]       cw_waddr,
  output logic [63:0]      cw_wdata,
  output logic             cw_re,
  output logic [6:0]       cw_raddr,
  input  logic [63:0]      cw_rdata,

  // Decoder
  output logic             in_valid,
  output logic [1:0]       in_port,
  output logic [63:0]      in_data,
  output logic             in_first,
  output logic             in_last,
  output logic [4:0]       in_words,
  input  logic             in_ready,
  output logic             drop,
  input  logic             drop_possible,
  input  logic [3:0]       drop_ports,
  input  logic             res_valid,
  output logic             res_pop,
  input  logic [1:0]       res_port,
  input  logic [1:0]       res_status,
  input  logic [4:0]       res_count,
  output logic [4:0]       res_word,
  input  logic [63:0]      res_fix,

  // Formatter stream
  output logic             word_valid,
  input  logic             word_ready,
  output logic [1:0]       word_kind,
  output logic [1:0]       word_port,
  output logic [63:0]      word_data,
  output logic [1:0]       word_status,
  output logic             word_last,
  output logic [4:0]       word_symbols
);

  localparam int PORTS            = 4;
  localparam int BLOCKS           = 64;
  localparam int BLOCK_WORDS      = 3;
  localparam int CHUNK_WORDS      = 9;
  localparam int OVERFLOW_WORDS   = 64;
  localparam int DESC_DEPTH       = 26;
  localparam int DESC_LW          = $clog2(DESC_DEPTH + 1);
  localparam int OUTPUT_DEPTH     = 3;
  localparam int DROP_GAP         = 16;

  localparam logic [1:0] TOKEN_HEADER  = 2'd0;
  localparam logic [1:0] TOKEN_DATA    = 2'd1;
  localparam logic [1:0] TOKEN_PARITY  = 2'd2;
  localparam logic [1:0] TOKEN_TRAILER = 2'd3;

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd1;
  localparam logic [1:0] KIND_TRAILER  = 2'd2;
  // Descriptor kinds only: a chunk of pool words whose first word may be a
  // header and whose last word may be a trailer, and a chunk of header and
  // trailer pairs
  localparam logic [1:0] KIND_CHUNK    = 2'd3;
  localparam logic [1:0] KIND_PAIRS    = 2'd0;

  // Words 0 to 127 are the pool rows and 128 to 191 the overflow buffer, so
  // block 42 spans both
  function automatic logic [7:0] word_address(input logic [5:0] block, input logic [1:0] offset);
    word_address = {1'b0, block, 1'b0} + {2'd0, block} + {6'd0, offset};
  endfunction

  // ---------------------------------------------------------------------------
  // Port parsers
  // ---------------------------------------------------------------------------
  logic [3:0]       token_valid;
  logic [3:0][1:0]  token_kind;
  logic [3:0][63:0] token_data;
  logic [3:0]       token_fec;
  logic [3:0]       token_first;
  logic [3:0]       token_last;
  logic [3:0][4:0]  token_words;
  logic [3:0]       token_closed;
  logic [3:0]       token_accept;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    bmrx_fec_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .rx_up        (rx_up),
      .rxf_valid    (rxf_valid[p]),
      .rxf_data     (rxf_data[p]),
      .rxf_pop      (rxf_pop[p]),
      .token_valid  (token_valid[p]),
      .token_kind   (token_kind[p]),
      .token_data   (token_data[p]),
      .token_fec    (token_fec[p]),
      .token_first  (token_first[p]),
      .token_last   (token_last[p]),
      .token_words  (token_words[p]),
      .token_closed (token_closed[p]),
      .token_accept (token_accept[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Block allocation state
  // ---------------------------------------------------------------------------
  logic [BLOCKS-1:0]      free_mask;
  logic [BLOCKS-1:0]      allocate_mask;
  logic [BLOCKS-1:0]      release_mask;
  logic [5:0]             next_block [BLOCKS];
  logic                   free_any;
  logic [5:0]             free_block;

  always_comb begin
    free_block = 6'd0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (free_mask[b]) begin
        free_block = 6'(b);
      end
    end
  end

  // Free flag is registered, so count the free blocks ahead of this cycle's allocation
  logic [6:0] free_blocks;
  logic       free_several;
  logic       free_one;

  always_comb begin
    free_blocks = 7'd0;
    for (int b = 0; b < BLOCKS; b++) begin
      free_blocks = free_blocks + 7'(free_mask[b]);
    end
  end

  assign free_several = free_blocks > 7'd1;
  assign free_one     = free_blocks == 7'd1;

  // Open item per port (codeword or chunk being filled). A protected burst's
  // header opens a chunk of its own, which its first data word closes.
  // Grants closed without a burst (status 1 to 3) share a chunk of header and
  // trailer pairs, which stays open after each trailer until it holds four
  // pairs, the next header is not of such a grant, or the port's queue runs
  // short. Grants closed at once thus take a quarter of an entry each.
  logic [3:0]      item_open;
  logic [3:0]      item_fec;
  logic [3:0]      item_header;
  logic [3:0]      item_pairs;
  logic [3:0][5:0] item_first;
  logic [3:0][5:0] item_block;
  logic [3:0][1:0] item_fill;
  logic [3:0][4:0] item_words;
  logic [3:0]      item_full;

  // Descriptor queue level per port
  logic [3:0][DESC_LW-1:0] desc_level;
  logic [3:0]              desc_space;
  logic [3:0]              desc_short;

  // Space flags are registered from the previous level, and one enqueue may be in
  // the write stage, so two descriptor entries are kept spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_space <= 4'd0;
      desc_short <= 4'd0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        desc_space[p] <= desc_level[p] < DESC_LW'(DESC_DEPTH - 2);
        desc_short[p] <= desc_level[p] < DESC_LW'(2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  logic       last_sent;
  logic [1:0] round_robin;
  logic [3:0] pending;
  logic [3:0] append;
  logic [3:0] keep;
  logic [3:0] stored;
  logic [3:0] need_block;
  logic [3:0] split;
  logic [3:0] flush;
  logic [3:0] request;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      // A chunk of pairs with an even word count ends on a trailer. Icarus
      // takes no bit select after a variable index, hence the mask.
      pending[p]    = item_open[p] && item_pairs[p] && (item_words[p] & 5'd1) == 5'd0;
      append[p]     = pending[p] && token_kind[p] == TOKEN_HEADER && token_closed[p];
      keep[p]       = item_open[p] && item_pairs[p] && item_words[p] < 5'(CHUNK_WORDS - 2);
      // A protected burst's first data word closes its header chunk and opens
      // the codeword in a block of its own. Any other header closes a chunk of pairs.
      split[p]      = (item_open[p] && !item_fec[p] && token_fec[p] && token_kind[p] == TOKEN_DATA)
                   || (pending[p] && token_kind[p] == TOKEN_HEADER && !token_closed[p]);
      need_block[p] = !item_open[p] || item_full[p] || split[p];
      stored[p]     = !token_fec[p] || (item_open[p] && !item_fec[p]);
      // Headers and trailers of bursts without data are stored in chunks
      case (token_kind[p])
        TOKEN_HEADER:  request[p] = (desc_space[p] || append[p]) && (!need_block[p] || free_any);
        TOKEN_DATA:    request[p] = (!need_block[p] || free_any) && (desc_space[p] || (token_fec[p] && !split[p]));
        TOKEN_PARITY:  request[p] = !token_last[p] || (in_ready && !last_sent && desc_space[p]);
        default:       request[p] = (desc_space[p] || keep[p]) && (!stored[p] || !need_block[p] || free_any);
      endcase
      // A chunk of pairs is queued without a token once the readout may need it
      flush[p]   = pending[p] && desc_short[p] && !token_valid[p];
      request[p] = (request[p] && token_valid[p]) || flush[p];
    end
  end

  logic       grant_any;
  logic [1:0] grant_port;
  logic [1:0] candidate;

  always_comb begin
    grant_any  = 1'b0;
    grant_port = round_robin;
    candidate  = round_robin;
    for (int i = 0; i < PORTS; i++) begin
      candidate = round_robin + 2'(i);
      if (!grant_any && request[candidate]) begin
        grant_any  = 1'b1;
        grant_port = candidate;
      end
    end
  end

  // Selected token
  logic [1:0]  select_kind;
  logic [63:0] select_data;
  logic        select_fec;
  logic        select_first;
  logic        select_last;
  logic [4:0]  select_words;
  logic        select_open;
  logic        select_chunk;
  logic        select_split;
  logic        select_need;
  logic        select_token;
  logic        select_flush;
  logic        select_keep;
  logic [5:0]  write_block;
  logic [1:0]  write_offset;
  logic [1:0]  write_fill;
  logic [4:0]  write_words;
  logic        chunk_close;
  logic        chunk_header;

  assign select_kind  = token_kind[grant_port];
  assign select_data  = token_data[grant_port];
  assign select_fec   = token_fec[grant_port];
  assign select_first = token_first[grant_port];
  assign select_last  = token_last[grant_port];
  assign select_words = token_words[grant_port];
  assign select_open  = item_open[grant_port];
  assign select_chunk = item_open[grant_port] && !item_fec[grant_port];
  assign select_split = split[grant_port];
  assign select_need  = need_block[grant_port];
  assign select_token = token_valid[grant_port];
  assign select_flush = grant_any && flush[grant_port];
  assign select_keep  = keep[grant_port];
  assign write_block  = select_need ? free_block : item_block[grant_port];
  assign write_offset = select_need ? 2'd0 : item_fill[grant_port];
  assign write_fill   = write_offset + 2'd1;
  assign write_words  = select_open && !select_split ? item_words[grant_port] + 5'd1 : 5'd1;

  logic take_header;
  logic take_data;
  logic take_parity;
  logic take_trailer;
  logic take_store;
  logic chunk_write;
  logic close_item;
  logic enqueue;

  assign take_header  = grant_any && select_token && select_kind == TOKEN_HEADER;
  assign take_data    = grant_any && select_token && select_kind == TOKEN_DATA;
  assign take_parity  = grant_any && select_token && select_kind == TOKEN_PARITY;
  assign take_trailer = grant_any && select_token && select_kind == TOKEN_TRAILER;

  // Words of the pool: data words, every header, and the trailer of a burst
  // whose chunk is still open
  assign take_store   = take_data || take_header || (take_trailer && (!select_fec || select_chunk));
  assign chunk_write  = take_store && !(take_data && select_fec);

  // A chunk spans three linked blocks, so it covers nine words. The trailer
  // ends it, except in a chunk of pairs with room for another pair.
  assign chunk_close  = chunk_write && (write_words == 5'(CHUNK_WORDS) || (take_trailer && !(select_open && select_keep)));
  assign chunk_header = select_open && !select_split ? item_header[grant_port] : take_header;

  // A protected burst's trailer that meets an open codeword first closes the
  // codeword and stays in its register
  assign close_item = take_trailer && select_fec && select_open && item_fec[grant_port];
  assign enqueue    = (take_trailer && select_fec && !select_chunk) || (take_store && chunk_close)
                   || (take_parity && select_last) || ((take_data || take_header) && select_split) || select_flush;

  always_comb begin
    token_accept = 4'd0;
    if (grant_any && select_token && !close_item) begin
      token_accept[grant_port] = 1'b1;
    end
  end

  always_comb begin
    allocate_mask = '0;
    if (take_store && select_need) begin
      allocate_mask[free_block] = 1'b1;
    end
  end

  // Descriptor: kind, then payload {decode, released, block, words}, chunk
  // or pairs {header, trailer, block, words} or trailer {status, phase,
  // mismatches}
  logic [14:0] descriptor;

  always_comb begin
    descriptor = {KIND_PAYLOAD, 13'd0};
    if (select_split || select_flush) begin
      descriptor = {item_pairs[grant_port] ? KIND_PAIRS : KIND_CHUNK, item_header[grant_port],
                    item_pairs[grant_port], item_first[grant_port], item_words[grant_port]};
    end else if (chunk_write) begin
      descriptor = {select_open && item_pairs[grant_port] ? KIND_PAIRS : KIND_CHUNK, chunk_header, take_trailer,
                    select_open ? item_first[grant_port] : write_block, write_words};
    end else if (take_parity) begin
      descriptor = {KIND_PAYLOAD, 1'b1, 1'b0, item_first[grant_port], item_words[grant_port]};
    end else if (close_item) begin
      descriptor = {KIND_PAYLOAD, 1'b0, item_fec[grant_port], item_first[grant_port], item_words[grant_port]};
    end else if (take_trailer) begin
      descriptor = {KIND_TRAILER, 2'd0, select_data[50:48], select_data[46], select_data[45:39]};
    end
  end

  // Item and block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
      last_sent   <= 1'b0;
      free_mask   <= '1;
      free_any    <= 1'b1;
      item_open   <= 4'd0;
    end else begin
      last_sent <= take_parity && select_last;
      free_mask <= (free_mask & ~allocate_mask) | release_mask;
      free_any  <= free_several || (free_one && allocate_mask == '0) || release_mask != '0;
      if (grant_any) begin
        round_robin <= grant_port + 2'd1;
      end
      if (take_store) begin
        item_open[grant_port] <= !chunk_close;
      end
      if ((take_parity && select_last) || close_item || select_flush) begin
        item_open[grant_port] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      item_fec[grant_port]    <= select_fec && take_data;
      item_block[grant_port]  <= write_block;
      item_fill[grant_port]   <= write_fill;
      item_full[grant_port]   <= write_fill == 2'(BLOCK_WORDS);
      item_words[grant_port]  <= write_words;
      item_header[grant_port] <= chunk_header;
      if (!select_open || select_split) begin
        item_first[grant_port] <= write_block;
        item_pairs[grant_port] <= take_header && token_closed[grant_port];
      end
    end
    if (take_store && select_need && select_open && !select_split) begin
      next_block[item_block[grant_port]] <= free_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage: pool, overflow buffer, decoder, queues
  // ---------------------------------------------------------------------------
  logic        write_store;
  logic        write_decode;
  logic        write_enqueue;
  logic [7:0]  stage_address;
  logic [63:0] stage_data;
  logic [1:0]  stage_port;
  logic        stage_first;
  logic        stage_last;
  logic [4:0]  stage_words;
  logic [14:0] stage_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_store   <= 1'b0;
      write_decode  <= 1'b0;
      write_enqueue <= 1'b0;
    end else begin
      write_store   <= take_store;
      write_decode  <= (take_data && select_fec) || take_parity;
      write_enqueue <= enqueue;
    end
  end

  logic stage_clk;

  bmrx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (test_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_address    <= word_address(write_block, write_offset);
    stage_data       <= select_data;
    stage_port       <= grant_port;
    stage_first      <= take_data && select_first;
    stage_last       <= take_parity && select_last;
    stage_words      <= select_words;
    stage_descriptor <= descriptor;
  end

  assign cw_we    = write_store && !stage_address[7];
  assign cw_waddr = stage_address[6:0];
  assign cw_wdata = stage_data;

  assign in_valid = write_decode;
  assign in_port  = stage_port;
  assign in_data  = stage_data;
  assign in_first = stage_first;
  assign in_last  = stage_last;
  assign in_words = stage_words;

  // Descriptor queue of each port: a head register and the rows behind it
  logic [3:0][14:0] desc_head;
  logic [3:0]       head_valid;
  logic [3:0]       head_decode;
  logic [3:0]       desc_pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    localparam int ROWS = DESC_DEPTH - 1;

    logic [$clog2(ROWS)-1:0]   desc_write;
    logic [$clog2(ROWS)-1:0]   desc_read;
    logic [$clog2(ROWS+1)-1:0] row_level;
    logic [14:0]               row_head;
    logic                      desc_push;
    logic                      head_load;
    logic                      head_enable;
    logic                      row_push;
    logic                      row_pop;
    logic                      head_clk;
    logic [14:0]               head_q;
    logic                      head_valid_q;

    assign desc_push = write_enqueue && stage_port == 2'(p);

    // The head entry is held in a register, so that the readout's choice of
    // port does not wait on the row multiplexer, which was 42 ps short at
    // placement (clk_core, SS) with 28 rows. The register takes the oldest
    // row, or the new entry when the rows are empty. An entry written while
    // the head is valid goes to the rows even if the head leaves in the same
    // cycle, so that the pop reaches neither the rows' write enables nor the
    // register's clock gate, only its load select.
    assign row_push    = desc_push && (head_valid_q || row_level != '0);
    assign head_load   = !head_valid_q || desc_pop[p];
    assign row_pop     = head_load && row_level != '0;
    assign head_enable = row_level != '0 || desc_push;

    bmrx_fec_queue #(
      .DEPTH (ROWS)
    ) u_desc_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (row_push),
      .pop           (row_pop),
      .write_address (desc_write),
      .read_address  (desc_read),
      .level         (row_level)
    );

    bmrx_regfile #(
      .WIDTH (15),
      .DEPTH (ROWS)
    ) u_store_desc (
      .clk     (clk),
      .test_en (test_en),
      .we      (row_push),
      .waddr   (desc_write),
      .wdata   (stage_descriptor),
      .raddr   (desc_read),
      .rdata   (row_head)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
      end else if (head_load) begin
        head_valid_q <= row_level != '0 || (desc_push && !row_push);
      end
    end

    bmrx_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (test_en),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_load) begin
        head_q <= row_level != '0 ? row_head : stage_descriptor;
      end
    end

    assign desc_head[p]   = head_q;
    assign head_valid[p]  = head_valid_q;
    assign desc_level[p]  = DESC_LW'(row_level) + DESC_LW'(head_valid_q);
    assign head_decode[p] = head_q[14:13] == KIND_PAYLOAD && head_q[12];
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------
  logic        read_busy;
  logic [1:0]  read_port;
  logic [14:0] read_descriptor;
  logic [5:0]  read_block;
  logic [1:0]  read_offset;
  logic [4:0]  read_index;
  logic [7:0]  read_address;
  logic        pop_pending;

  logic [1:0]  read_kind;
  logic        read_decode;
  logic        read_released;
  logic        read_header;
  logic        read_trailer;
  logic        read_pairs;
  logic [4:0]  read_words;
  logic        read_payload;

  // Payload and chunk descriptors are read from the pool
  assign read_kind     = read_descriptor[14:13];
  assign read_payload  = read_kind != KIND_TRAILER;
  assign read_decode   = read_kind == KIND_PAYLOAD && read_descriptor[12];
  assign read_released = read_kind == KIND_PAYLOAD && read_descriptor[11];
  assign read_header   = read_kind == KIND_CHUNK && read_descriptor[12];
  assign read_trailer  = read_kind == KIND_CHUNK && read_descriptor[11];
  assign read_pairs    = read_kind == KIND_PAIRS;
  assign read_words    = read_descriptor[4:0];

  logic [1:0]  output_level;
  logic        stage1_valid;
  logic        credit;
  logic        issue;
  logic        block_end;
  logic        last_word;
  logic        done;
  logic        load;
  logic        fill;
  logic        advance;
  logic        output_pop;

  // Port heads. Decoder results come in completion order, so a codeword is
  // taken only when the result at the head is its own, and the other ports'
  // items go ahead of it meanwhile.
  logic       decode_busy;
  logic [3:0] head_ready;
  logic [3:0] head_waits;

  // Next item. The choice of port fills a one-item slot ahead of the read
  // position, so that the choice drives only the queue pops and the slot and
  // the read position loads from registers. The choice with the read position
  // behind it was 251 ps short at placement (clk_core, SS).
  logic        next_valid;
  logic [14:0] next_descriptor;
  logic [1:0]  next_port;
  logic        next_decode;

  assign next_decode = next_descriptor[14:13] == KIND_PAYLOAD && next_descriptor[12];
  assign decode_busy = (read_busy && read_payload && read_decode) || pop_pending
                    || (next_valid && next_decode);

  // The decoder's head result is registered for the choice of port, which
  // took the decoder's combinational valid into the pop of every queue. A
  // result retired in a cycle is not carried into the next, so the flag lags
  // a new result by one cycle and never outlives a retired one.
  logic [3:0] result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        result_ready[p] <= res_valid && res_port == 2'(p) && !res_pop;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_ready[p]  = head_valid[p] && (!head_decode[p] || (result_ready[p] && !decode_busy));
      head_waits[p]  = head_valid[p] && head_decode[p] && !(res_valid && res_port == 2'(p));
    end
  end

  logic [1:0] read_turn;
  logic [1:0] fill_port;
  logic [1:0] fill_candidate;
  logic       fill_any;

  always_comb begin
    fill_any       = 1'b0;
    fill_port      = read_turn;
    fill_candidate = read_turn;
    for (int i = 0; i < PORTS; i++) begin
      fill_candidate = read_turn + 2'(i);
      if (!fill_any && head_ready[fill_candidate]) begin
        fill_any  = 1'b1;
        fill_port = fill_candidate;
      end
    end
  end

  assign issue   = read_busy && credit;
  assign advance = issue && read_payload;
  assign done    = issue && (!read_payload || last_word);
  assign load    = next_valid && (!read_busy || done);
  assign fill    = (!next_valid || load) && fill_any;

  always_comb begin
    desc_pop = 4'd0;
    if (fill) begin
      desc_pop[fill_port] = 1'b1;
    end
  end

  always_comb begin
    release_mask = '0;
    if (advance && (block_end || last_word)) begin
      release_mask[read_block] = 1'b1;
    end
  end

  // Credit is registered from next cycle's output level and stage1 valid, which
  // takes stage1_valid off the issue, pop and release paths
  logic [2:0] pipeline_next;

  assign pipeline_next = 3'(output_level) + 3'(stage1_valid) + 3'(issue) - 3'(output_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit      <= 1'b1;
      read_busy   <= 1'b0;
      next_valid  <= 1'b0;
      read_turn   <= 2'd0;
      pop_pending <= 1'b0;
    end else begin
      credit <= pipeline_next < 3'(OUTPUT_DEPTH);
      if (load) begin
        read_busy <= 1'b1;
      end else if (done) begin
        read_busy <= 1'b0;
      end
      if (fill) begin
        next_valid <= 1'b1;
        read_turn  <= fill_port + 2'd1;
      end else if (load) begin
        next_valid <= 1'b0;
      end
      if (issue && read_payload && read_decode && last_word) begin
        pop_pending <= 1'b1;
      end else if (res_pop) begin
        pop_pending <= 1'b0;
      end
    end
  end

  logic next_clk;
  logic descriptor_clk;
  logic position_clk;

  bmrx_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (test_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_descriptor <= desc_head[fill_port];
    next_port       <= fill_port;
  end

  bmrx_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gclk        (descriptor_clk)
  );

  bmrx_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (test_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    read_descriptor <= next_descriptor;
    read_port       <= next_port;
  end

  // Block end and last word are flags set one step ahead of the position.
  // The word address is kept in its own register, because decoding it from
  // the block number in the read cycle left the overflow buffer's read
  // multiplexer 255 ps short at placement.
  always_ff @(posedge position_clk) begin
    if (load) begin
      read_block   <= next_descriptor[10:5];
      read_address <= word_address(next_descriptor[10:5], 2'd0);
      read_offset  <= 2'd0;
      read_index   <= 5'd0;
      block_end    <= 1'b0;
      last_word    <= next_descriptor[4:0] == 5'd1;
    end else begin
      read_index <= read_index + 5'd1;
      last_word  <= read_index + 5'd2 == read_words;
      if (block_end) begin
        read_block   <= next_block[read_block];
        read_address <= word_address(next_block[read_block], 2'd0);
        read_offset  <= 2'd0;
        block_end    <= 1'b0;
      end else begin
        read_address <= read_address + 8'd1;
        read_offset  <= read_offset + 2'd1;
        block_end    <= read_offset == 2'(BLOCK_WORDS - 2);
      end
    end
  end

  assign cw_re    = advance && !read_address[7];
  assign cw_raddr = read_address[6:0];

  // Overflow buffer
  logic [63:0] overflow_word;

  bmrx_regfile #(
    .WIDTH (64),
    .DEPTH (OVERFLOW_WORDS)
  ) u_store_overflow (
    .clk     (clk),
    .test_en (test_en),
    .we      (write_store && stage_address[7]),
    .waddr   (stage_address[5:0]),
    .wdata   (stage_data),
    .raddr   (read_address[5:0]),
    .rdata   (overflow_word)
  );

  // Read data stage: pool data arrives, decoder correction applied
  logic [1:0]  stage1_kind;
  logic [1:0]  stage1_port;
  logic        stage1_pool;
  logic        stage1_decode;
  logic        stage1_released;
  logic        stage1_last;
  logic [4:0]  stage1_index;
  logic [63:0] stage1_data;
  logic [63:0] trailer_word;

  assign trailer_word = {13'd0, read_descriptor[10:8], 1'b0, read_descriptor[7], read_descriptor[6:0], 39'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  logic stage1_clk;

  bmrx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_kind     <= read_pairs                         ? (read_index[0] ? KIND_TRAILER : KIND_HEADER)
                     : read_header && read_index == 5'd0 ? KIND_HEADER
                     : read_trailer && last_word          ? KIND_TRAILER
                     : read_payload                       ? KIND_PAYLOAD : read_kind;
    stage1_port     <= read_port;
    stage1_pool     <= read_payload && !read_address[7];
    stage1_decode   <= read_decode;
    stage1_released <= read_released;
    stage1_last     <= (read_decode || read_released) && last_word;
    stage1_index    <= read_index;
    stage1_data     <= read_kind == KIND_TRAILER ? trailer_word : overflow_word;
  end

  logic [63:0] stage1_word;
  logic [1:0]  stage1_status;
  logic [4:0]  stage1_symbols;

  assign res_word       = stage1_index;
  assign res_pop        = stage1_valid && stage1_decode && stage1_last;
  assign stage1_word    = (stage1_pool ? cw_rdata : stage1_data) ^ (stage1_decode ? res_fix : 64'd0);
  assign stage1_status  = stage1_decode ? res_status : {stage1_released, stage1_released};
  assign stage1_symbols = stage1_decode ? res_count : 5'd0;

  // Output queue
  logic [75:0] output_head;

  assign output_pop = word_valid && word_ready;

  logic [1:0] output_write;
  logic [1:0] output_read;

  bmrx_fec_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (stage1_valid),
    .pop           (output_pop),
    .write_address (output_write),
    .read_address  (output_read),
    .level         (output_level)
  );

  // These rows stay on the scan chains, so the name does not start with u_store
  bmrx_regfile #(
    .WIDTH (76),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_rows (
    .clk     (clk),
    .test_en (test_en),
    .we      (stage1_valid),
    .waddr   (output_write),
    .wdata   ({stage1_kind, stage1_port, stage1_word, stage1_status, stage1_last, stage1_symbols}),
    .raddr   (output_read),
    .rdata   (output_head)
  );

  assign word_valid   = output_level != 2'd0;
  assign word_kind    = output_head[75:74];
  assign word_port    = output_head[73:72];
  assign word_data    = output_head[71:8];
  assign word_status  = output_head[7:6];
  assign word_last    = output_head[5];
  assign word_symbols = output_head[4:0];

  // ---------------------------------------------------------------------------
  // Overload release
  // ---------------------------------------------------------------------------
  // A codeword is released when a port's token is held by that port's own
  // full queue while its head waits on the decoder and the syndrome queue
  // still holds a codeword of that port, or when no block is free while every
  // waiting head is a codeword without its result and nothing else can be
  // read. A port whose codewords are all past the syndrome queue gains nothing
  // from a release, so short bursts behind them release nothing. A blocked
  // last parity word means the syndrome queue is full.
  logic       space_blocked;
  logic       parity_blocked;
  logic [3:0] queue_held;
  logic       starved;
  logic       drop_request;
  logic [4:0] drop_wait;

  always_comb begin
    space_blocked  = 1'b0;
    parity_blocked = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (token_valid[p] && need_block[p] && !free_any
          && (token_kind[p] == TOKEN_DATA || token_kind[p] == TOKEN_HEADER
              || (stored[p] && token_kind[p] == TOKEN_TRAILER))) begin
        space_blocked = 1'b1;
      end
      if (token_valid[p] && token_kind[p] == TOKEN_PARITY && token_last[p] && !in_ready) begin
        parity_blocked = 1'b1;
      end
      case (token_kind[p])
        TOKEN_HEADER:  queue_held[p] = !desc_space[p] && !append[p];
        TOKEN_DATA:    queue_held[p] = !desc_space[p] && (!token_fec[p] || split[p]);
        TOKEN_PARITY:  queue_held[p] = token_last[p] && !desc_space[p];
        default:       queue_held[p] = !desc_space[p] && !keep[p];
      endcase
      queue_held[p] = queue_held[p] && token_valid[p];
    end
  end

  assign starved = !read_busy && !next_valid && head_waits != 4'd0 && head_ready == 4'd0;
  assign drop       = drop_request && drop_possible && drop_wait == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_request <= 1'b0;
      drop_wait    <= 5'd0;
    end else begin
      drop_request <= (space_blocked && starved) || (queue_held & head_waits & drop_ports) != 4'd0 || parity_blocked;
      if (drop) begin
        drop_wait <= 5'(DROP_GAP - 1);
      end else if (drop_wait != 5'd0) begin
        drop_wait <= drop_wait - 5'd1;
      end
    end
  end

endmodule
