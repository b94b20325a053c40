// -----------------------------------------------------------------------------
// bmrx_rs_chien.sv  Chien search and Forney error values
// -----------------------------------------------------------------------------
module bmrx_rs_chien #(
  parameter int FEC_SYMBOLS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             load,
  input  logic [16:0][7:0] lambda,
  input  logic [15:0][7:0] omega,
  input  logic [15:0]      lambda_high,
  input  logic [4:0]       words,
  output logic             accept,

  output logic             fix_start,
  output logic [15:0]      fix_write,
  output logic [15:0][4:0] fix_word,
  output logic [15:0][2:0] fix_lane,
  output logic [15:0][7:0] fix_value,
  output logic             fix_done,
  output logic             fix_corrected,
  output logic [4:0]       fix_count
);

  localparam int T         = 16;
  localparam int POSITIONS = 248;
  localparam int PARITY    = 32;
  localparam int LANES     = FEC_SYMBOLS;

  // Omega from the solver is scaled by x^-32 against the usual evaluator, so
  // its terms are evaluated with exponents shifted by 32.
  localparam int OMEGA_SHIFT = 2 * T;

  // ---------------------------------------------------------------------------
  // Polynomial registers, one group of positions per cycle
  // ---------------------------------------------------------------------------
  logic                scanning;
  logic [7:0]          position;
  logic [4:0]          code_words;
  logic [15:0]         code_high;
  logic [16:0][7:0]    locator;
  logic [15:0][7:0]    evaluator;
  logic [16:0][7:0]    locator_step;
  logic [15:0][7:0]    evaluator_step;
  logic                position_last;
  logic [4:0]          degree;

  assign accept = !scanning || position_last;

  for (genvar i = 0; i <= T; i++) begin : g_locator_step
    bmrx_gf_mul_const #(.POWER(-LANES * i)) u_step (
      .a (locator[i]),
      .y (locator_step[i])
    );
  end

  for (genvar i = 0; i < T; i++) begin : g_evaluator_step
    bmrx_gf_mul_const #(.POWER(-LANES * (i + OMEGA_SHIFT))) u_step (
      .a (evaluator[i]),
      .y (evaluator_step[i])
    );
  end

  // The last-group flag is registered because accept feeds the solver's
  // wide load select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning      <= 1'b0;
      position      <= '0;
      position_last <= 1'b0;
    end else if (load) begin
      scanning      <= 1'b1;
      position      <= '0;
      position_last <= LANES >= POSITIONS;
    end else if (scanning) begin
      scanning      <= !position_last;
      position      <= position + 8'(LANES);
      position_last <= (32'(position) + 2 * LANES) >= POSITIONS;
    end
  end

  // The polynomial banks load at the hand-off and step while scanning. Each
  // bank has its own clock gate and its own copy of the load select, so the
  // hand-off decision reaches only the gate enables. The copy matches accept
  // at every edge of its bank clock.
  localparam int BANKS = 4;

  logic [32:0][7:0]      coefficient;
  logic [32:0][7:0]      coefficient_next;
  logic [32:0][7:0]      coefficient_load;
  logic                  bank_enable;
  logic                  select_next;

  assign bank_enable = load || !accept || !rst_n;
  assign select_next = !rst_n || (load ? LANES >= POSITIONS : (32'(position) + 2 * LANES) >= POSITIONS);

  assign coefficient_load = {omega, lambda};
  assign coefficient_next = {evaluator_step, locator_step};
  assign locator          = coefficient[16:0];
  assign evaluator        = coefficient[32:17];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int FIRST = bank * 33 / BANKS;
    localparam int LAST  = (bank + 1) * 33 / BANKS - 1;

    logic bank_clock;
    logic bank_select;

    bmrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_en),
      .gclk        (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_select <= select_next;
    end

    for (genvar i = FIRST; i <= LAST; i++) begin : g_coefficient
      logic [7:0] value;

      always_ff @(posedge bank_clock) begin
        value <= bank_select ? coefficient_load[i] : coefficient_next[i];
      end

      assign coefficient[i] = value;
    end
  end

  // Codeword length and high-degree flags are loaded once per codeword.
  logic code_clock;

  bmrx_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gclk        (code_clock)
  );

  always_ff @(posedge code_clock) begin
    code_words <= words;
    code_high  <= lambda_high;
  end

  // Scaling by powers of alpha keeps every coefficient zero or nonzero, so the
  // degree can be read at any step.
  always_comb begin
    degree = '0;
    for (int i = 1; i <= T; i++) begin
      if (locator[i] != 8'h00) begin
        degree = 5'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluation at x = alpha^-(position + q)
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][7:0] even_sum;
  logic [LANES-1:0][7:0] odd_sum;
  logic [LANES-1:0][7:0] omega_sum;

  for (genvar q = 0; q < LANES; q++) begin : g_lane
    logic [16:0][7:0] locator_term;
    logic [15:0][7:0] evaluator_term;
    logic [7:0]       even_lane;
    logic [7:0]       odd_lane;
    logic [7:0]       omega_lane;

    for (genvar i = 0; i <= T; i++) begin : g_locator_term
      bmrx_gf_mul_const #(.POWER(-q * i)) u_term (
        .a (locator[i]),
        .y (locator_term[i])
      );
    end

    for (genvar i = 0; i < T; i++) begin : g_evaluator_term
      bmrx_gf_mul_const #(.POWER(-q * (i + OMEGA_SHIFT))) u_term (
        .a (evaluator[i]),
        .y (evaluator_term[i])
      );
    end

    always_comb begin
      even_lane  = '0;
      odd_lane   = '0;
      omega_lane = '0;
      for (int i = 0; i <= T; i += 2) begin
        even_lane = even_lane ^ locator_term[i];
      end
      for (int i = 1; i <= T; i += 2) begin
        odd_lane = odd_lane ^ locator_term[i];
      end
      for (int i = 0; i < T; i++) begin
        omega_lane = omega_lane ^ evaluator_term[i];
      end
    end

    assign even_sum[q]  = even_lane;
    assign odd_sum[q]   = odd_lane;
    assign omega_sum[q] = omega_lane;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: sums
  // ---------------------------------------------------------------------------
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [7:0]            s1_position;
  logic [4:0]            s1_words;
  logic                  s1_high;
  logic [4:0]            s1_degree;
  logic [LANES-1:0][7:0] s1_even;
  logic [LANES-1:0][7:0] s1_odd;
  logic [LANES-1:0][7:0] s1_omega;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    s1_first    <= position == '0;
    s1_last     <= position_last;
    s1_position <= position;
    s1_words    <= code_words;
    s1_high     <= |code_high;
    s1_degree   <= degree;
    s1_even     <= even_sum;
    s1_odd      <= odd_sum;
    s1_omega    <= omega_sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: roots, ranges and inverse of the odd part
  // ---------------------------------------------------------------------------
  // The odd part of Lambda at x equals x * Lambda'(x), so the error value is
  // Omega(x) x^32 / odd(x) with the generator roots starting at alpha^0.
  logic [8:0]            code_length;
  logic [LANES-1:0]      lane_root;
  logic [LANES-1:0]      lane_in_code;
  logic [LANES-1:0]      lane_store;
  logic [LANES-1:0][4:0] lane_word;
  logic [LANES-1:0][2:0] lane_byte;
  logic [LANES-1:0][7:0] lane_inverse;
  logic [LANES-1:0][3:0] lane_offset;
  logic [3:0]            store_count;
  logic [3:0]            root_count;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int k = 0; k < 4; k++) begin
      pair[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad[k] = 3'(pair[2*k]) + 3'(pair[2*k+1]);
    end
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  assign code_length = {1'b0, s1_words, 3'b000} + 9'd32;

  for (genvar q = 0; q < LANES; q++) begin : g_classify
    logic [8:0] lane_position;

    assign lane_position   = {1'b0, s1_position} + 9'(q);
    assign lane_root[q]    = (s1_even[q] == s1_odd[q]) && (lane_position < 9'(POSITIONS));
    assign lane_in_code[q] = lane_position < code_length;
    assign lane_store[q]   = lane_root[q] && lane_in_code[q] && (lane_position >= 9'(PARITY));
    assign lane_word[q]    = s1_words + 5'd3 - lane_position[7:3];
    assign lane_byte[q]    = lane_position[2:0];

    bmrx_gf_inv u_inverse (
      .a (s1_odd[q]),
      .y (lane_inverse[q])
    );
  end

  // Slot offset of every lane, counted over the storing lanes below it
  for (genvar q = 0; q < LANES; q++) begin : g_offset
    localparam logic [7:0] BELOW = 8'((1 << q) - 1);

    assign lane_offset[q] = count_ones(8'(lane_store) & BELOW);
  end

  assign store_count = count_ones(8'(lane_store));
  assign root_count  = count_ones(8'(lane_root & lane_in_code));

  logic                  s2_valid;
  logic                  s2_first;
  logic                  s2_last;
  logic                  s2_high;
  logic [4:0]            s2_degree;
  logic [3:0]            s2_roots;
  logic [LANES-1:0]      s2_store;
  logic [LANES-1:0][3:0] s2_offset;
  logic [3:0]            s2_stores;
  logic [LANES-1:0][4:0] s2_word;
  logic [LANES-1:0][2:0] s2_byte;
  logic [LANES-1:0][7:0] s2_omega;
  logic [LANES-1:0][7:0] s2_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_high    <= s1_high;
    s2_degree  <= s1_degree;
    s2_roots   <= root_count;
    s2_store   <= lane_store;
    s2_offset  <= lane_offset;
    s2_stores  <= store_count;
    s2_word    <= lane_word;
    s2_byte    <= lane_byte;
    s2_omega   <= s1_omega;
    s2_inverse <= lane_inverse;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: error values and slot numbers
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][7:0] lane_value;
  logic [4:0]            slot_base;
  logic [4:0]            root_total;
  logic [4:0]            root_sum;

  for (genvar q = 0; q < LANES; q++) begin : g_value
    bmrx_gf_mul u_value (
      .a (s2_omega[q]),
      .b (s2_inverse[q]),
      .y (lane_value[q])
    );
  end

  assign root_sum = root_total + 5'(s2_roots);

  // Both counts restart after the last group, so the first group of the next
  // codeword needs no select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_base  <= '0;
      root_total <= '0;
    end else if (s2_valid && s2_last) begin
      slot_base  <= '0;
      root_total <= '0;
    end else if (s2_valid) begin
      slot_base  <= slot_base + 5'(s2_stores);
      root_total <= root_sum;
    end
  end

  logic                  s3_valid;
  logic                  s3_first;
  logic                  s3_last;
  logic                  s3_corrected;
  logic [4:0]            s3_degree;
  logic [LANES-1:0]      s3_store;
  logic [LANES-1:0][4:0] s3_slot;
  logic [LANES-1:0][4:0] s3_word;
  logic [LANES-1:0][2:0] s3_byte;
  logic [LANES-1:0][7:0] s3_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Uncorrectable when the locator exceeds degree 16, has no degree at all, or
  // its roots inside the codeword do not match its degree. Roots are stored
  // lowest lane first from the next free slot.
  always_ff @(posedge clk) begin
    s3_first     <= s2_first;
    s3_last      <= s2_last;
    s3_corrected <= !s2_high && (s2_degree != 5'd0) && (root_sum == s2_degree);
    s3_degree    <= s2_degree;
    s3_store     <= s2_store;
    s3_word      <= s2_word;
    s3_byte      <= s2_byte;
    s3_value     <= lane_value;
    for (int q = 0; q < LANES; q++) begin
      s3_slot[q] <= slot_base + 5'(s2_offset[q]);
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction into correction slots
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 16; s++) begin : g_fix
    logic [LANES-1:0] hit;
    logic [4:0]       word;
    logic [2:0]       lane;
    logic [7:0]       value;

    always_comb begin
      word  = '0;
      lane  = '0;
      value = '0;
      for (int q = 0; q < LANES; q++) begin
        hit[q] = s3_valid && s3_store[q] && (s3_slot[q] == 5'(s));
        word   = word | ({5{hit[q]}} & s3_word[q]);
        lane   = lane | ({3{hit[q]}} & s3_byte[q]);
        value  = value | ({8{hit[q]}} & s3_value[q]);
      end
    end

    assign fix_write[s] = |hit;
    assign fix_word[s]  = word;
    assign fix_lane[s]  = lane;
    assign fix_value[s] = value;
  end

  assign fix_start     = s3_valid && s3_first;
  assign fix_done      = s3_valid && s3_last;
  assign fix_corrected = s3_corrected;
  assign fix_count     = s3_degree;

endmodule
