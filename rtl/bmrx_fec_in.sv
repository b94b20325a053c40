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
  output logic [5:0]       in_tag,
  input  logic             in_ready,
  output logic             drop,
  input  logic             drop_possible,
  input  logic             res_valid,
  output logic             res_pop,
  input  logic [5:0]       res_tag,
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
  localparam int POOL_BLOCKS      = 14;
  localparam int BLOCKS           = 30;
  localparam int OVERFLOW_WORDS   = 64;
  localparam int DESC_DEPTH       = 48;
  localparam int HEADER_DEPTH     = 16;
  localparam int OUTPUT_DEPTH     = 3;
  localparam int DROP_HEADERS     = 6;
  localparam int DROP_DESCRIPTORS = 14;
  localparam int DROP_GAP         = 16;

  localparam logic [1:0] TOKEN_HEADER  = 2'd0;
  localparam logic [1:0] TOKEN_DATA    = 2'd1;
  localparam logic [1:0] TOKEN_PARITY  = 2'd2;
  localparam logic [1:0] TOKEN_TRAILER = 2'd3;

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd1;
  localparam logic [1:0] KIND_TRAILER  = 2'd2;

  // Blocks 0 to 13 are 9-word pool blocks, 14 to 29 are 4-word overflow blocks
  function automatic logic [3:0] capacity(input logic [4:0] block);
    capacity = (block < 5'(POOL_BLOCKS)) ? 4'd9 : 4'd4;
  endfunction

  function automatic logic [6:0] pool_address(input logic [4:0] block, input logic [3:0] offset);
    pool_address = 7'({block, 3'd0} + {3'd0, block} + {4'd0, offset});
  endfunction

  function automatic logic [5:0] overflow_index(input logic [4:0] block, input logic [1:0] offset);
    overflow_index = {4'(block - 5'(POOL_BLOCKS)), offset};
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
      .token_accept (token_accept[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Block allocation state
  // ---------------------------------------------------------------------------
  logic [BLOCKS-1:0]      free_mask;
  logic [BLOCKS-1:0]      allocate_mask;
  logic [BLOCKS-1:0]      release_mask;
  logic [4:0]             next_block [BLOCKS];
  logic                   free_any;
  logic [4:0]             free_block;

  always_comb begin
    free_block = 5'd0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (free_mask[b]) begin
        free_block = 5'(b);
      end
    end
  end

  // Free flag is registered, so count the free blocks ahead of this cycle's allocation
  logic [4:0] free_blocks;
  logic       free_several;
  logic       free_one;

  always_comb begin
    free_blocks = 5'd0;
    for (int b = 0; b < BLOCKS; b++) begin
      free_blocks = free_blocks + 5'(free_mask[b]);
    end
  end

  assign free_several = free_blocks > 5'd1;
  assign free_one     = free_blocks == 5'd1;

  // Open item per port (codeword or bypass chunk being filled)
  logic [3:0]      item_open;
  logic [3:0]      item_fec;
  logic [3:0][4:0] item_first;
  logic [3:0][4:0] item_block;
  logic [3:0][3:0] item_fill;
  logic [3:0][4:0] item_words;
  logic [3:0]      item_full;

  // Queue levels
  logic [5:0] desc_level;
  logic [4:0] header_level;
  logic       desc_space;
  logic       header_space;

  // Space flags are registered from the previous level, and one enqueue may be in
  // the write stage, so two entries are kept spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_space   <= 1'b0;
      header_space <= 1'b0;
    end else begin
      desc_space   <= desc_level < 6'(DESC_DEPTH - 2);
      header_space <= header_level < 5'(HEADER_DEPTH - 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  logic       last_sent;
  logic [1:0] round_robin;
  logic [3:0] need_block;
  logic [3:0] request;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      need_block[p] = !item_open[p] || item_full[p];
      case (token_kind[p])
        TOKEN_HEADER:  request[p] = desc_space && header_space;
        TOKEN_DATA:    request[p] = (!need_block[p] || free_any) && (token_fec[p] || desc_space);
        TOKEN_PARITY:  request[p] = !token_last[p] || (in_ready && !last_sent && desc_space);
        default:       request[p] = desc_space;
      endcase
      request[p] = request[p] && token_valid[p];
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
  logic        select_need;
  logic [4:0]  write_block;
  logic [3:0]  write_offset;
  logic [3:0]  write_fill;
  logic        chunk_close;

  assign select_kind  = token_kind[grant_port];
  assign select_data  = token_data[grant_port];
  assign select_fec   = token_fec[grant_port];
  assign select_first = token_first[grant_port];
  assign select_last  = token_last[grant_port];
  assign select_words = token_words[grant_port];
  assign select_open  = item_open[grant_port];
  assign select_need  = need_block[grant_port];
  assign write_block  = select_need ? free_block : item_block[grant_port];
  assign write_offset = select_need ? 4'd0 : item_fill[grant_port];
  assign write_fill   = write_offset + 4'd1;
  assign chunk_close  = !select_fec && (write_fill == capacity(write_block) || select_last);

  logic take_header;
  logic take_data;
  logic take_parity;
  logic take_trailer;
  logic close_item;
  logic enqueue;

  assign take_header  = grant_any && select_kind == TOKEN_HEADER;
  assign take_data    = grant_any && select_kind == TOKEN_DATA;
  assign take_parity  = grant_any && select_kind == TOKEN_PARITY;
  assign take_trailer = grant_any && select_kind == TOKEN_TRAILER;

  // A trailer that meets an open item first closes the item and stays in its register
  assign close_item = take_trailer && select_open;
  assign enqueue    = take_header || take_trailer || (take_data && chunk_close) || (take_parity && select_last);

  always_comb begin
    token_accept = 4'd0;
    if (grant_any && !close_item) begin
      token_accept[grant_port] = 1'b1;
    end
  end

  always_comb begin
    allocate_mask = '0;
    if (take_data && select_need) begin
      allocate_mask[free_block] = 1'b1;
    end
  end

  // Descriptor: kind, port, then payload {decode, released, block, words} or trailer {status, phase, mismatches}
  logic [15:0] descriptor;

  always_comb begin
    descriptor = {KIND_PAYLOAD, grant_port, 12'd0};
    if (take_header) begin
      descriptor = {KIND_HEADER, grant_port, 12'd0};
    end else if (take_data) begin
      descriptor = {KIND_PAYLOAD, grant_port, 1'b0, 1'b0, write_block, 1'b0, write_fill};
    end else if (take_parity) begin
      descriptor = {KIND_PAYLOAD, grant_port, 1'b1, 1'b0, item_first[grant_port], item_words[grant_port]};
    end else if (close_item) begin
      descriptor = {KIND_PAYLOAD, grant_port, 1'b0, item_fec[grant_port], item_first[grant_port], item_words[grant_port]};
    end else if (take_trailer) begin
      descriptor = {KIND_TRAILER, grant_port, 1'b0, select_data[50:48], select_data[46], select_data[45:39]};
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
      if (take_data) begin
        item_open[grant_port] <= !chunk_close;
      end
      if ((take_parity && select_last) || close_item) begin
        item_open[grant_port] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      item_fec[grant_port]   <= select_fec;
      item_block[grant_port] <= write_block;
      item_fill[grant_port]  <= write_fill;
      item_full[grant_port]  <= write_fill == capacity(write_block);
      item_words[grant_port] <= select_open ? item_words[grant_port] + 5'd1 : 5'd1;
      if (!select_open) begin
        item_first[grant_port] <= write_block;
      end
    end
    if (take_data && select_need && select_open) begin
      next_block[item_block[grant_port]] <= free_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage: pool, overflow buffer, decoder, queues
  // ---------------------------------------------------------------------------
  logic        write_store;
  logic        write_decode;
  logic        write_enqueue;
  logic        write_header;
  logic [4:0]  stage_block;
  logic [3:0]  stage_offset;
  logic [63:0] stage_data;
  logic [1:0]  stage_port;
  logic        stage_first;
  logic        stage_last;
  logic [4:0]  stage_words;
  logic [4:0]  stage_tag;
  logic [15:0] stage_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_store   <= 1'b0;
      write_decode  <= 1'b0;
      write_enqueue <= 1'b0;
      write_header  <= 1'b0;
    end else begin
      write_store   <= take_data;
      write_decode  <= (take_data && select_fec) || take_parity;
      write_enqueue <= enqueue;
      write_header  <= take_header;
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
    stage_block      <= write_block;
    stage_offset     <= write_offset;
    stage_data       <= select_data;
    stage_port       <= grant_port;
    stage_first      <= take_data && select_first;
    stage_last       <= take_parity && select_last;
    stage_words      <= select_words;
    stage_tag        <= item_first[grant_port];
    stage_descriptor <= descriptor;
  end

  assign cw_we    = write_store && stage_block < 5'(POOL_BLOCKS);
  assign cw_waddr = pool_address(stage_block, stage_offset);
  assign cw_wdata = stage_data;

  assign in_valid = write_decode;
  assign in_port  = stage_port;
  assign in_data  = stage_data;
  assign in_first = stage_first;
  assign in_last  = stage_last;
  assign in_words = stage_words;
  assign in_tag   = {1'b0, stage_tag};

  // Descriptor and header queues
  logic [15:0]                     desc_head;
  logic [54:0]                     header_head;
  logic                            desc_pop;
  logic                            header_pop;
  logic [$clog2(DESC_DEPTH)-1:0]   desc_write;
  logic [$clog2(DESC_DEPTH)-1:0]   desc_read;
  logic [$clog2(HEADER_DEPTH)-1:0] header_write;
  logic [$clog2(HEADER_DEPTH)-1:0] header_read;

  bmrx_fec_queue #(
    .DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (write_enqueue),
    .pop           (desc_pop),
    .write_address (desc_write),
    .read_address  (desc_read),
    .level         (desc_level)
  );

  bmrx_regfile #(
    .WIDTH (16),
    .DEPTH (DESC_DEPTH)
  ) u_store_desc (
    .clk     (clk),
    .test_en (test_en),
    .we      (write_enqueue),
    .waddr   (desc_write),
    .wdata   (stage_descriptor),
    .raddr   (desc_read),
    .rdata   (desc_head)
  );

  bmrx_fec_queue #(
    .DEPTH (HEADER_DEPTH)
  ) u_header_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (write_header),
    .pop           (header_pop),
    .write_address (header_write),
    .read_address  (header_read),
    .level         (header_level)
  );

  bmrx_regfile #(
    .WIDTH (55),
    .DEPTH (HEADER_DEPTH)
  ) u_store_header (
    .clk     (clk),
    .test_en (test_en),
    .we      (write_header),
    .waddr   (header_write),
    .wdata   (stage_data[54:0]),
    .raddr   (header_read),
    .rdata   (header_head)
  );

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------
  logic        read_busy;
  logic [15:0] read_descriptor;
  logic [4:0]  read_block;
  logic [3:0]  read_offset;
  logic [4:0]  read_index;
  logic        pop_pending;

  logic [1:0]  read_kind;
  logic [1:0]  read_port;
  logic        read_decode;
  logic        read_released;
  logic [4:0]  read_words;
  logic        read_payload;

  assign read_kind     = read_descriptor[15:14];
  assign read_port     = read_descriptor[13:12];
  assign read_decode   = read_descriptor[11];
  assign read_released = read_descriptor[10];
  assign read_words    = read_descriptor[4:0];
  assign read_payload  = read_kind == KIND_PAYLOAD;

  logic [1:0]  output_level;
  logic        stage1_valid;
  logic        credit;
  logic        result_ready;
  logic        issue;
  logic        block_end;
  logic        last_word;
  logic        done;
  logic        load;
  logic        advance;
  logic        output_pop;

  // Issue only with room for everything already in the read pipeline
  assign result_ready = !read_decode || (res_valid && !pop_pending);
  assign issue        = read_busy && credit && (!read_payload || result_ready);
  assign advance      = issue && read_payload;
  assign done         = issue && (!read_payload || last_word);
  assign load         = (!read_busy || done) && desc_level != 6'd0;
  assign desc_pop     = load;
  assign header_pop   = issue && read_kind == KIND_HEADER;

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
      pop_pending <= 1'b0;
    end else begin
      credit <= pipeline_next < 3'(OUTPUT_DEPTH);
      if (load) begin
        read_busy <= 1'b1;
      end else if (done) begin
        read_busy <= 1'b0;
      end
      if (issue && read_payload && read_decode && last_word) begin
        pop_pending <= 1'b1;
      end else if (res_pop) begin
        pop_pending <= 1'b0;
      end
    end
  end

  logic descriptor_clk;
  logic position_clk;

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
    read_descriptor <= desc_head;
  end

  // Block end and last word are flags set one step ahead of the position
  always_ff @(posedge position_clk) begin
    if (load) begin
      read_block  <= desc_head[9:5];
      read_offset <= 4'd0;
      read_index  <= 5'd0;
      block_end   <= 1'b0;
      last_word   <= desc_head[4:0] == 5'd1;
    end else begin
      read_index <= read_index + 5'd1;
      last_word  <= read_index + 5'd2 == read_words;
      if (block_end) begin
        read_block  <= next_block[read_block];
        read_offset <= 4'd0;
        block_end   <= 1'b0;
      end else begin
        read_offset <= read_offset + 4'd1;
        block_end   <= read_offset + 4'd2 == capacity(read_block);
      end
    end
  end

  assign cw_re    = advance && read_block < 5'(POOL_BLOCKS);
  assign cw_raddr = pool_address(read_block, read_offset);

  // Overflow buffer
  logic [63:0] overflow_word;

  bmrx_regfile #(
    .WIDTH (64),
    .DEPTH (OVERFLOW_WORDS)
  ) u_store_overflow (
    .clk     (clk),
    .test_en (test_en),
    .we      (write_store && stage_block >= 5'(POOL_BLOCKS)),
    .waddr   (overflow_index(stage_block, stage_offset[1:0])),
    .wdata   (stage_data),
    .raddr   (overflow_index(read_block, read_offset[1:0])),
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
    stage1_kind     <= read_kind;
    stage1_port     <= read_port;
    stage1_pool     <= read_payload && read_block < 5'(POOL_BLOCKS);
    stage1_decode   <= read_payload && read_decode;
    stage1_released <= read_payload && read_released;
    stage1_last     <= read_payload && (read_decode || read_released) && last_word;
    stage1_index    <= read_index;
    case (read_kind)
      KIND_HEADER:  stage1_data <= {9'd0, header_head};
      KIND_TRAILER: stage1_data <= trailer_word;
      default:      stage1_data <= overflow_word;
    endcase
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
  // Codewords are released only while the readout head waits on the decoder and
  // some store (blocks, descriptors, headers) has run short, so a MAC stall alone
  // releases nothing. A blocked last parity word means the syndrome queue is full.
  // The queue thresholds sit above what four ports at the rated codeword load
  // keep queued (two bursts outstanding per port), so that load releases nothing.
  logic space_blocked;
  logic parity_blocked;
  logic pressure;
  logic head_waits;
  logic drop_request;
  logic [4:0] drop_wait;

  always_comb begin
    space_blocked  = 1'b0;
    parity_blocked = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (token_valid[p] && token_kind[p] == TOKEN_DATA && need_block[p] && !free_any) begin
        space_blocked = 1'b1;
      end
      if (token_valid[p] && token_kind[p] == TOKEN_PARITY && token_last[p] && !in_ready) begin
        parity_blocked = 1'b1;
      end
    end
  end

  assign pressure   = space_blocked
                   || desc_level > 6'(DESC_DEPTH - DROP_DESCRIPTORS)
                   || header_level > 5'(HEADER_DEPTH - DROP_HEADERS);
  assign head_waits = read_busy && read_payload && read_decode && !res_valid;
  assign drop       = drop_request && drop_possible && drop_wait == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_request <= 1'b0;
      drop_wait    <= 5'd0;
    end else begin
      drop_request <= (pressure && head_waits) || parity_blocked;
      if (drop) begin
        drop_wait <= 5'(DROP_GAP - 1);
      end else if (drop_wait != 5'd0) begin
        drop_wait <= drop_wait - 5'd1;
      end
    end
  end

endmodule
