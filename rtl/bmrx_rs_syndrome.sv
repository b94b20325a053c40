// -----------------------------------------------------------------------------
// bmrx_rs_syndrome.sv  Per-port syndrome accumulation and queue
// -----------------------------------------------------------------------------
module bmrx_rs_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             in_valid,
  input  logic [1:0]       in_port,
  input  logic [63:0]      in_data,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [4:0]       in_words,
  output logic             in_ready,

  output logic             head_valid,
  output logic             head_zero,
  output logic [31:0][7:0] head_syndrome,
  output logic [4:0]       head_words,
  output logic [1:0]       head_port,
  input  logic             head_pop,
  output logic [3:0]       port_waiting
);

  localparam int QUEUE_DEPTH  = 8;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int SLICES       = 4;
  localparam int SLICE_ROOTS  = 32 / SLICES;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        word_valid;
  logic [1:0]  word_port;
  logic [63:0] word_data;
  logic        word_last;
  logic [4:0]  word_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_port  <= in_port;
    word_data  <= in_data;
    word_last  <= in_last;
    word_words <= in_words;
  end

  // ---------------------------------------------------------------------------
  // Port syndrome sets
  // ---------------------------------------------------------------------------
  logic [3:0][31:0][7:0] port_syndrome;
  logic [31:0][7:0]      previous;
  logic [31:0][7:0]      updated;
  logic                  accumulate;
  logic                  forward;

  assign accumulate = word_valid && !word_last;

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic             port_clock;
    logic [31:0][7:0] port_set;

    bmrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulate && word_port == 2'(port)),
      .test_enable (test_en),
      .gclk        (port_clock)
    );

    always_ff @(posedge port_clock) begin
      port_set <= updated;
    end

    assign port_syndrome[port] = port_set;
  end

  // The port set is read while the word is still at the input, so the Horner
  // stage starts from a register. A word of the same port one cycle ahead has
  // not reached its set yet and is forwarded from the Horner result.
  assign forward = accumulate && word_port == in_port;

  always_ff @(posedge clk) begin
    if (in_first) begin
      previous <= '0;
    end else if (forward) begin
      previous <= updated;
    end else begin
      previous <= port_syndrome[in_port];
    end
  end

  // ---------------------------------------------------------------------------
  // Horner update, eight symbols per word
  // ---------------------------------------------------------------------------
  logic [31:0][7:0]      scaled;
  logic [31:0][7:0][7:0] term;
  logic [31:0]           updated_nonzero;

  // S_j <- S_j * alpha^(8j) + sum over symbols of r_b * alpha^(j(7-b)).
  // Symbol b = 0 sits in bits 63:56 and is the highest degree of the word.
  for (genvar j = 0; j < 32; j++) begin : g_root
    bmrx_gf_mul_const #(.POWER(8 * j)) u_scale (
      .a (previous[j]),
      .y (scaled[j])
    );

    for (genvar b = 0; b < 8; b++) begin : g_symbol
      bmrx_gf_mul_const #(.POWER(j * (7 - b))) u_term (
        .a (word_data[63 - 8*b -: 8]),
        .y (term[j][b])
      );
    end

    assign updated[j] = scaled[j]
                      ^ ((term[j][0] ^ term[j][1]) ^ (term[j][2] ^ term[j][3]))
                      ^ ((term[j][4] ^ term[j][5]) ^ (term[j][6] ^ term[j][7]));

    assign updated_nonzero[j] = |updated[j];
  end

  // ---------------------------------------------------------------------------
  // Syndrome queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][4:0] queue_words;
  logic [QUEUE_DEPTH-1:0][1:0] queue_port;
  logic [QUEUE_DEPTH-1:0]      queue_zero;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic                        push;
  logic                        pop;
  logic                        check_valid;
  logic [POINTER_BITS-1:0]     check_pointer;
  logic [31:0]                 check_nonzero;

  assign push = word_valid && word_last;
  assign pop  = head_pop && head_valid;

  // Syndrome storage sits in four register files of 64 bits, each read by
  // its own copy of the read pointer to split the select fanout. Each copy
  // counts on its own, so synthesis keeps them apart.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [POINTER_BITS-1:0] slice_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_pointer <= '0;
      end else if (pop) begin
        slice_pointer <= slice_pointer + 1'b1;
      end
    end

    bmrx_regfile #(
      .WIDTH (8 * SLICE_ROOTS),
      .DEPTH (QUEUE_DEPTH)
    ) u_store (
      .clk     (clk),
      .test_en (test_en),
      .we      (push),
      .waddr   (write_pointer),
      .wdata   (updated[slice*SLICE_ROOTS +: SLICE_ROOTS]),
      .raddr   (slice_pointer),
      .rdata   (head_syndrome[slice*SLICE_ROOTS +: SLICE_ROOTS])
    );
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_words[write_pointer] <= word_words;
      queue_port[write_pointer]  <= word_port;
    end
  end

  // The zero flag of a new entry is settled one cycle after the entry, which
  // keeps the 256-bit zero test out of the Horner stage. An entry that is
  // still being checked is held back from the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    check_pointer <= write_pointer;
    check_nonzero <= updated_nonzero;
    if (check_valid) begin
      queue_zero[check_pointer] <= ~|check_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // A codeword end still in the input register already owns a queue entry.
  // The flag is registered from next cycle's count and input register, so
  // the FEC intake's arbiter does not wait for this adder.
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (count_next + COUNT_BITS'(in_valid && in_last)) < COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  // Queued codewords of each port
  logic [3:0][COUNT_BITS-1:0] port_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_count[p] <= port_count[p] + COUNT_BITS'(push && word_port == 2'(p))
                                       - COUNT_BITS'(pop && head_port == 2'(p));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_waiting[p] = port_count[p] != '0;
    end
  end

  assign head_valid = (count != '0) && !(check_valid && (count == COUNT_BITS'(1)));
  assign head_zero  = queue_zero[read_pointer];
  assign head_words = queue_words[read_pointer];
  assign head_port  = queue_port[read_pointer];

endmodule
