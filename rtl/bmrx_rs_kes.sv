// -----------------------------------------------------------------------------
// bmrx_rs_kes.sv  Key-equation solver, reformulated inversionless BM
// -----------------------------------------------------------------------------
module bmrx_rs_kes (
  input  logic             clk,
  input  logic             rst_n,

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

  localparam int T     = 16;
  localparam int CELLS = 3 * T + 1;

  logic [CELLS-1:0][7:0] delta;
  logic [CELLS-1:0][7:0] theta;
  logic [CELLS-1:0][7:0] delta_next;
  logic [CELLS-1:0][7:0] theta_next;
  logic [7:0]            gamma;
  logic signed [6:0]     order;
  logic                  running;
  logic [4:0]            iteration;
  logic                  final_iteration;
  logic [4:0]            words;
  logic                  swap;

  // ---------------------------------------------------------------------------
  // Processing elements
  // ---------------------------------------------------------------------------
  assign swap = (delta[0] != 8'h00) && (order >= 0);

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    logic [7:0] upper;
    logic [7:0] cancel;

    bmrx_gf_mul u_cancel (
      .a (theta[i]),
      .b (delta[0]),
      .y (cancel)
    );

    if (i < CELLS - 1) begin : g_scale
      logic [7:0] scaled;

      assign upper = delta[i+1];

      bmrx_gf_mul u_scale (
        .a (upper),
        .b (gamma),
        .y (scaled)
      );

      assign delta_next[i] = scaled ^ cancel;
    end else begin : g_top
      assign upper         = 8'h00;
      assign delta_next[i] = cancel;
    end

    assign theta_next[i] = swap ? upper : theta[i];
  end

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------
  // The registers stop after 31 iterations and the 32nd is taken straight from
  // delta_next at the hand-off, so a new codeword can load every 32 cycles.
  assign result_valid = running && final_iteration;
  assign ready        = !running || (result_valid && result_take);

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
    end else if (running && !result_valid) begin
      iteration       <= iteration + 1'b1;
      final_iteration <= iteration == 5'd30;
    end
  end

  // Initial state is delta = theta = S(x) with 1 at cell 3t. The registers
  // take the queue head whenever the solver is ready, so the wide load select
  // does not wait for the dispatch decision. Only load starts an iteration run.
  always_ff @(posedge clk) begin
    if (ready) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= (i < 2 * T) ? syndrome[i % (2 * T)] : (i == 3 * T) ? 8'h01 : 8'h00;
        theta[i] <= (i < 2 * T) ? syndrome[i % (2 * T)] : (i == 3 * T) ? 8'h01 : 8'h00;
      end
      gamma <= 8'h01;
      order <= '0;
      words <= load_words;
    end else if (running && !result_valid) begin
      delta <= delta_next;
      theta <= theta_next;
      if (swap) begin
        gamma <= delta[0];
        order <= ~order;
      end else begin
        order <= order + 1'b1;
      end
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
