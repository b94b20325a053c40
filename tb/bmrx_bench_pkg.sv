// -----------------------------------------------------------------------------
// bmrx_bench_pkg.sv  Testbench code, line and burst helpers
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
package bmrx_bench_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FRAME_LEN   = 12'h00C;
  localparam logic [11:0] REG_PROF_DLO    = 12'h010;
  localparam logic [11:0] REG_PROF_DHI    = 12'h014;
  localparam logic [11:0] REG_PROF_CFG    = 12'h018;
  localparam logic [11:0] REG_PROF_COMMIT = 12'h01C;
  localparam logic [11:0] REG_CTX_ADDR    = 12'h020;
  localparam logic [11:0] REG_CTX_CFG     = 12'h024;
  localparam logic [11:0] REG_CTX_CMD     = 12'h028;
  localparam logic [11:0] REG_CTX_DLO     = 12'h02C;
  localparam logic [11:0] REG_CTX_DHI     = 12'h030;
  localparam logic [11:0] REG_PORT_STAT   = 12'h040;
  localparam logic [11:0] REG_RELEASED    = 12'h050;

  localparam logic [31:0] ID_VALUE        = 32'h424D_5258;
  localparam int          FRAME_LEN_RESET = 77760;

  // ---------------------------------------------------------------------------
  // Line format
  // ---------------------------------------------------------------------------
  localparam int PREAMBLE_BITS = 160;
  localparam int CW_DATA_WORDS = 27;
  localparam int KEY_BITS      = 64 * 9408;   // longest burst, 8,191 words and 304 codewords of parity

  // Each delimiter stays at least 26 bits away from every earlier shift over
  // the alternating preamble, so thresholds up to 10 with one extra error
  // never lock early.
  localparam logic [63:0] DELIMITER [4] = '{
    64'h8CDB_305F_DD2E_1609,
    64'h5B0E_E76F_2AC3_4446,
    64'hF237_E45A_CD02_C5E1,
    64'hD8B4_C831_A5B8_9B2F
  };
  localparam logic [63:0] DELIMITER_SPARE = 64'h8E25_E591_3ADE_6326;

  // Lane status in END and trailer
  localparam int ST_COMPLETE = 0;
  localparam int ST_NO_DELIM = 1;
  localparam int ST_LATE     = 2;
  localparam int ST_DISABLED = 3;
  localparam int ST_OVERFLOW = 4;
  localparam int ST_CUT      = 5;

  // Codeword results
  localparam int CW_CLEAN   = 0;
  localparam int CW_CORRECT = 1;
  localparam int CW_FAIL    = 2;

  // Error placement
  localparam int ERR_ANY    = 0;
  localparam int ERR_PARITY = 1;
  localparam int ERR_DATA   = 2;

  // ---------------------------------------------------------------------------
  // Pseudo-random source
  // ---------------------------------------------------------------------------
  // Own xorshift generator, so that a seed gives the same traffic in every
  // simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic logic [63:0] rand64();
    logic [63:0] value;
    value = {rand32(), rand32()};
    return value;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // GF(2^8) and RS(248,216)
  // ---------------------------------------------------------------------------
  logic [7:0] rs_generator [33];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // g(x) = prod (x + alpha^i), i = 0..31
  function automatic void rs_init();
    logic [7:0] root;
    logic [7:0] next [33];
    foreach (rs_generator[i])
      rs_generator[i] = 8'h00;
    rs_generator[0] = 8'h01;
    root = 8'h01;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j <= 32; j++)
        next[j] = gf_mul(rs_generator[j], root) ^ ((j > 0) ? rs_generator[j-1] : 8'h00);
      rs_generator = next;
      root = gf_mul(root, 8'h02);
    end
  endfunction

  // Parity of a systematic codeword, coefficient of x^31 first
  function automatic void rs_encode(input logic [63:0] data [$], output logic [63:0] parity [4]);
    logic [7:0] remainder [32];
    logic [7:0] feedback;
    foreach (remainder[i])
      remainder[i] = 8'h00;
    foreach (data[k]) begin
      for (int s = 7; s >= 0; s--) begin
        feedback = data[k][8*s +: 8] ^ remainder[31];
        for (int j = 31; j > 0; j--)
          remainder[j] = remainder[j-1] ^ gf_mul(feedback, rs_generator[j]);
        remainder[0] = gf_mul(feedback, rs_generator[0]);
      end
    end
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++)
        parity[p][63 - 8*s -: 8] = remainder[31 - 8*p - s];
  endfunction

  // ---------------------------------------------------------------------------
  // Additive scrambler keystream
  // ---------------------------------------------------------------------------
  bit key_stream [KEY_BITS];

  function automatic void key_init();
    for (int n = 0; n < KEY_BITS; n++)
      key_stream[n] = (n < 58) ? 1'b1 : (key_stream[n-58] ^ key_stream[n-39]);
  endfunction

  function automatic int line_words_of(int length, bit fec);
    return length + (fec ? 4 * ((length + CW_DATA_WORDS - 1) / CW_DATA_WORDS) : 0);
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite request
  // ---------------------------------------------------------------------------
  localparam int AHB_SINGLE = 0;
  localparam int AHB_PAIR   = 1;
  localparam int AHB_IDLE   = 2;

  class ahb_request;
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size = 3'b010;
    logic [31:0] rdata;
    bit          error;
    bit          done;
  endclass

  // ---------------------------------------------------------------------------
  // One grant and its burst
  // ---------------------------------------------------------------------------
  class burst;
    // Allocation as planned
    int          port;
    int          onu;
    int          alloc_id;
    int          start_time;
    int          length;

    // Grant as accepted
    int          eqd;
    int          profile;
    bit          fec;
    logic [63:0] delimiter;
    int          threshold;
    int          window;
    int          arm_time;
    int          frame_tag;
    int          frame_abs;

    // Line
    bit          transmit;
    int          delimiter_errors;
    logic [63:0] delimiter_mask;
    int          phase;
    int          offset;
    int          preamble_bits;
    longint      start_bit;
    longint      total_bits;

    // Payload: data as sent, raw as received, line words before scrambling
    logic [63:0] data [$];
    logic [63:0] raw [$];
    logic [63:0] coded [$];

    // Codewords
    int          cw_first [$];
    int          cw_words [$];
    int          cw_errors [$];
    int          cw_result [$];
    longint      cw_end_bit [$];
    real         cw_done_ns [$];

    // Error plan for codewords not loaded from a case record
    int          plan_errors [$];
    int          plan_place;
    int          plan_random_max;
    bit          from_record;

    // Outcome
    int          expect_status;
    bit          planned_late;
    bit          at_frame_start;
    bit          may_vanish;
    bit          may_cut;
    bit          may_disable;
    bit          allow_release;
    bit          may_overflow;
    bit          may_late;
    bit          drop_whole;      // status 4 delivers a prefix of the words

    // Observed at the MAC
    int          seen_flags [$];
    int          status_seen;
    real         cw_out_ns [$];
    logic [63:0] seen_data [$];

    function new();
      transmit        = 1'b1;
      phase           = 0;
      preamble_bits   = PREAMBLE_BITS;
      plan_place      = ERR_ANY;
      plan_random_max = 0;
      expect_status   = ST_COMPLETE;
    endfunction

    // Codeword error count: planned list first, then random up to the maximum
    function int errors_for(int index);
      if (index < plan_errors.size())
        return plan_errors[index];
      if (plan_random_max > 0)
        return rand_range(1, plan_random_max);
      return 0;
    endfunction

    // Build payload, codewords and error patterns
    function void build();
      int          words;
      int          errors;
      int          symbols;
      int          position;
      int          first;
      int          placed;
      logic [63:0] block [$];
      logic [63:0] parity [4];
      logic [63:0] codeword [$];
      bit          used [248];
      if (from_record)
        return;
      data.delete();
      raw.delete();
      coded.delete();
      cw_first.delete();
      cw_words.delete();
      cw_errors.delete();
      cw_result.delete();
      for (int i = 0; i < length; i++)
        data.push_back(rand64());
      if (!fec) begin
        foreach (data[i]) begin
          raw.push_back(data[i]);
          coded.push_back(data[i]);
        end
        return;
      end
      first = 0;
      while (first < length) begin
        words = (length - first > CW_DATA_WORDS) ? CW_DATA_WORDS : (length - first);
        block.delete();
        for (int i = 0; i < words; i++)
          block.push_back(data[first + i]);
        rs_encode(block, parity);
        codeword = block;
        for (int p = 0; p < 4; p++)
          codeword.push_back(parity[p]);
        symbols = 8 * words + 32;
        errors = errors_for(cw_first.size());
        if (plan_place == ERR_PARITY && errors > 32)
          errors = 32;
        if (plan_place == ERR_DATA && errors > 8 * words)
          errors = 8 * words;
        foreach (used[i])
          used[i] = 1'b0;
        placed = 0;
        while (placed < errors) begin
          case (plan_place)
            ERR_PARITY: position = rand_range(symbols - 32, symbols - 1);
            ERR_DATA:   position = rand_range(0, symbols - 33);
            default:    position = rand_range(0, symbols - 1);
          endcase
          if (!used[position]) begin
            used[position] = 1'b1;
            codeword[position / 8][63 - 8 * (position % 8) -: 8] ^= 8'(rand_range(1, 255));
            placed++;
          end
        end
        cw_first.push_back(first);
        cw_words.push_back(words);
        cw_errors.push_back(errors);
        cw_result.push_back((errors == 0) ? CW_CLEAN : (errors <= 16) ? CW_CORRECT : CW_FAIL);
        for (int i = 0; i < words; i++)
          raw.push_back(codeword[i]);
        foreach (codeword[i])
          coded.push_back(codeword[i]);
        first += words;
      end
    endfunction

    // Delimiter error pattern with exactly delimiter_errors flipped bits
    function void build_delimiter_mask();
      int placed;
      int position;
      delimiter_mask = '0;
      placed = 0;
      while (placed < delimiter_errors && placed < 64) begin
        position = rand_range(0, 63);
        if (!delimiter_mask[position]) begin
          delimiter_mask[position] = 1'b1;
          placed++;
        end
      end
    endfunction

    // Place the burst on the line and note where each codeword ends
    function void place(longint first_bit);
      longint payload_start;
      start_bit = first_bit;
      payload_start = first_bit + preamble_bits + 64;
      total_bits = preamble_bits + 64 + 64 * coded.size();
      cw_end_bit.delete();
      cw_done_ns.delete();
      foreach (cw_first[j]) begin
        cw_end_bit.push_back(payload_start + 64 * (cw_first[j] + 4 * j + cw_words[j] + 4) - 1);
        cw_done_ns.push_back(-1.0);
      end
    endfunction

    // Line bit at offset n from the first preamble bit
    function bit line_bit(longint n);
      longint      payload;
      int          index;
      logic [63:0] word;
      if (n < preamble_bits)
        return ~n[0];
      if (n < preamble_bits + 64) begin
        index = 63 - int'(n - preamble_bits);
        return delimiter[index] ^ delimiter_mask[index];
      end
      payload = n - preamble_bits - 64;
      index = int'(payload);
      word = coded[index / 64];
      return word[63 - index % 64] ^ key_stream[index];
    endfunction
  endclass

endpackage
