// -----------------------------------------------------------------------------
// bmrx_rs_kes.sv  Key-equation solver, reformulated inversionless BM
// -----------------------------------------------------------------------------
module bmrx_rs_kes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             load,
  input  logic [31:0][7:0] syndrome,
  input  logic [4:0]       load_words,
  output logic             ready,

  output logic             result_valid,
  input  logic             result_take,
  output logic [16:0][7:0] lambda,
  output logic [15:0][7:0] omega,
  output logic [15:0]      lambda_high,
  output logic [4:0]       result_words
);

  localparam int T           = 16;
  localparam int CELLS       = 3 * T + 1;
  localparam int GROUP_CELLS = 4;
  localparam int GROUPS      = CELLS / GROUP_CELLS;

  // Cell 0 keeps no delta register of its own. Its value is the discrepancy,
  // which every group holds in a private copy.
  logic [CELLS-1:0][7:0] delta;
  logic [CELLS-1:0][7:0] theta;
  logic [CELLS-1:0][7:0] delta_next;
  logic [CELLS-1:0][7:0] initial_value;
  logic [6:0]            order;
  logic [6:0]            order_increment;
  logic                  swap;
  logic                  running;
  logic                  stepping;
  logic                  step_next;
  logic [4:0]            iteration;
  logic                  final_iteration;
  logic [4:0]            words;
  logic                  advance;

  // Initial state is delta = theta = S(x) with 1 at cell 3t.
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      initial_value[i] = (i < 2 * T) ? syndrome[i % (2 * T)] : (i == 3 * T) ? 8'h01 : 8'h00;
    end
  end

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------
  // The registers stop after 31 iterations and the 32nd is taken straight from
  // delta_next at the hand-off, so a new codeword can load every 32 cycles.
  assign stepping     = running && !final_iteration;
  assign result_valid = running && final_iteration;
  assign ready        = !running || (result_valid && result_take);
  assign step_next    = load || (stepping && iteration != 5'd30);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      iteration       <= '0;
      final_iteration <= 1'b0;
    end else if (load) begin
      running         <= 1'b1;
      iteration       <= '0;
      final_iteration <= 1'b0;
    end else if (result_valid && result_take) begin
      running         <= 1'b0;
    end else if (stepping) begin
      iteration       <= iteration + 1'b1;
      final_iteration <= iteration == 5'd30;
    end
  end

  // The order is a signed count. Its sign bit selects the swap.
  assign order_increment = order + 7'd1;

  always_ff @(posedge clk) begin
    if (ready) begin
      order <= '0;
      words <= load_words;
    end else if (stepping) begin
      order <= swap ? ~order : order_increment;
    end
  end

  // The banks take the queue head whenever the solver is ready, so the wide
  // load select does not wait for the dispatch decision. Only load starts an
  // iteration run.
  assign advance = ready || stepping;

  // ---------------------------------------------------------------------------
  // Processing element groups
  // ---------------------------------------------------------------------------
  // Every group of four cells (five in the last) holds its own copies of the
  // discrepancy, gamma, the swap sign and the step select, so no control
  // register drives more than one group. Each group has its own clock gate,
  // which keeps synthesis from merging the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_CELLS;
    localparam int LAST  = (g == GROUPS - 1) ? CELLS - 1 : FIRST + GROUP_CELLS - 1;

    logic       group_clock;
    logic       group_step;
    logic       group_swap;
    logic       group_positive;
    logic [7:0] discrepancy;
    logic [7:0] gamma;

    bmrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (test_en),
      .gclk        (group_clock)
    );

    assign group_swap = (discrepancy != 8'h00) && group_positive;

    always_ff @(posedge group_clock) begin
      group_step <= step_next;
    end

    always_ff @(posedge group_clock) begin
      if (group_step) begin
        discrepancy    <= delta_next[0];
        group_positive <= group_swap ? order[6] : !order_increment[6];
        if (group_swap) begin
          gamma <= discrepancy;
        end
      end else begin
        discrepancy    <= initial_value[0];
        group_positive <= 1'b1;
        gamma          <= 8'h01;
      end
    end

    if (g == 0) begin : g_swap
      assign swap = group_swap;
    end

    for (genvar c = 0; c <= LAST - FIRST; c++) begin : g_cell
      localparam int I = FIRST + c;

      logic [7:0] upper;
      logic [7:0] cancel;

      bmrx_gf_mul u_cancel (
        .a (theta[I]),
        .b (discrepancy),
        .y (cancel)
      );

      if (I < CELLS - 1) begin : g_scale
        logic [7:0] scaled;

        assign upper = delta[I+1];

        bmrx_gf_mul u_scale (
          .a (upper),
          .b (gamma),
          .y (scaled)
        );

        assign delta_next[I] = scaled ^ cancel;
      end else begin : g_top
        assign upper         = 8'h00;
        assign delta_next[I] = cancel;
      end

      if (I == 0) begin : g_discrepancy
        assign delta[I] = discrepancy;
      end else begin : g_delta
        logic [7:0] delta_q;

        always_ff @(posedge group_clock) begin
          delta_q <= group_step ? delta_next[I] : initial_value[I];
        end

        assign delta[I] = delta_q;
      end

      logic [7:0] theta_q;

      always_ff @(posedge group_clock) begin
        if (!group_step) begin
          theta_q <= initial_value[I];
        end else if (group_swap) begin
          theta_q <= upper;
        end
      end

      assign theta[I] = theta_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i <= T; i++) begin
      lambda[i] = delta_next[T + i];
    end
    for (int i = 0; i < T; i++) begin
      omega[i] = delta_next[i];
    end
  end

  // nonzero flags of Lambda above degree 16
  for (genvar i = 0; i < T; i++) begin : g_high
    assign lambda_high[i] = |delta_next[2*T+1+i];
  end

  assign result_words = words;

endmodule
