// -----------------------------------------------------------------------------
// bmrx_rs_dec.sv  RS(248,216) decoder for the four ports
// -----------------------------------------------------------------------------
module bmrx_rs_dec #(
  parameter int FEC_SYMBOLS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        in_valid,
  input  logic [1:0]  in_port,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [4:0]  in_words,
  output logic        in_ready,

  input  logic        drop,
  output logic        drop_possible,
  output logic [3:0]  drop_ports,

  output logic        res_valid,
  input  logic        res_pop,
  output logic [1:0]  res_port,
  output logic [1:0]  res_status,
  output logic [4:0]  res_count,
  input  logic [4:0]  res_word,
  output logic [63:0] res_fix
);

  // ---------------------------------------------------------------------------
  // Syndromes
  // ---------------------------------------------------------------------------
  logic             head_valid;
  logic             head_zero;
  logic [31:0][7:0] head_syndrome;
  logic [4:0]       head_words;
  logic [1:0]       head_port;
  logic             head_pop;

  bmrx_rs_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .in_valid      (in_valid),
    .in_port       (in_port),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_words      (in_words),
    .in_ready      (in_ready),
    .head_valid    (head_valid),
    .head_zero     (head_zero),
    .head_syndrome (head_syndrome),
    .head_words    (head_words),
    .head_port     (head_port),
    .head_pop      (head_pop),
    .port_waiting  (drop_ports)
  );

  // ---------------------------------------------------------------------------
  // Dispatch from the queue head
  // ---------------------------------------------------------------------------
  // A drop takes the head before it can enter the solver. Clean codewords and
  // dropped ones go straight to the order queue behind any codeword still
  // being decoded, so results stay in completion order.
  logic order_room;
  logic solver_ready;
  logic take_drop;
  logic take_clean;
  logic take_solve;

  assign take_drop  = drop && head_valid && order_room;
  assign take_clean = !drop && head_valid && head_zero && order_room;
  assign take_solve = !drop && head_valid && !head_zero && order_room && solver_ready;
  assign head_pop   = take_drop || take_clean || take_solve;

  assign drop_possible = head_valid && order_room;

  // ---------------------------------------------------------------------------
  // Key-equation solver
  // ---------------------------------------------------------------------------
  logic             solved_valid;
  logic             hand_off;
  logic [16:0][7:0] lambda;
  logic [15:0][7:0] omega;
  logic [15:0]      lambda_high;
  logic [4:0]       solved_words;
  logic             search_accept;
  logic             claim_room;

  assign hand_off = solved_valid && search_accept && claim_room;

  bmrx_rs_kes u_kes (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .load         (take_solve),
    .syndrome     (head_syndrome),
    .load_words   (head_words),
    .ready        (solver_ready),
    .result_valid (solved_valid),
    .result_take  (hand_off),
    .lambda       (lambda),
    .omega        (omega),
    .lambda_high  (lambda_high),
    .result_words (solved_words)
  );

  // ---------------------------------------------------------------------------
  // Chien search and Forney
  // ---------------------------------------------------------------------------
  logic             fix_start;
  logic [15:0]      fix_write;
  logic [15:0][4:0] fix_word;
  logic [15:0][2:0] fix_lane;
  logic [15:0][7:0] fix_value;
  logic             fix_done;
  logic             fix_corrected;
  logic [4:0]       fix_count;

  bmrx_rs_chien #(
    .FEC_SYMBOLS (FEC_SYMBOLS)
  ) u_chien (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .load          (hand_off),
    .lambda        (lambda),
    .omega         (omega),
    .lambda_high   (lambda_high),
    .words         (solved_words),
    .accept        (search_accept),
    .fix_start     (fix_start),
    .fix_write     (fix_write),
    .fix_word      (fix_word),
    .fix_lane      (fix_lane),
    .fix_value     (fix_value),
    .fix_done      (fix_done),
    .fix_corrected (fix_corrected),
    .fix_count     (fix_count)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  bmrx_rs_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .order_push    (head_pop),
    .order_decoded (take_solve),
    .order_dropped (take_drop),
    .order_port    (head_port),
    .order_room    (order_room),
    .claim         (hand_off),
    .claim_room    (claim_room),
    .fix_start     (fix_start),
    .fix_write     (fix_write),
    .fix_word      (fix_word),
    .fix_lane      (fix_lane),
    .fix_value     (fix_value),
    .fix_done      (fix_done),
    .fix_corrected (fix_corrected),
    .fix_count     (fix_count),
    .res_valid     (res_valid),
    .res_pop       (res_pop),
    .res_port      (res_port),
    .res_status    (res_status),
    .res_count     (res_count),
    .res_word      (res_word),
    .res_fix       (res_fix)
  );

endmodule
