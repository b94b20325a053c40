// -----------------------------------------------------------------------------
// bmrx_occ_mux.sv  Clock controller output mux: functional, pulse and scan clock
// -----------------------------------------------------------------------------
module bmrx_occ_mux (
  input  logic func_clk,
  input  logic pulse_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic select,
  output logic clk_out
);

  logic scan_en_n;
  logic test_clk;
  logic enable0;
  logic enable1;
  logic pulse_enable;
  logic shift_enable;

  // ---------------------------------------------------------------------------
  // Test clock for the test side's enable flops
  // ---------------------------------------------------------------------------
  // A plain AND-OR on scan_en is safe here because scan_en changes only while
  // scan_clk is low and the pulse gate is closed.
  INVx1_ASAP7_75t_R u_scan_en_inv (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_test_select (
    .A1 (scan_en),
    .A2 (scan_clk),
    .B1 (scan_en_n),
    .B2 (pulse_clk),
    .Y  (test_clk)
  );

  bmrx_clock_enables u_enables (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .select  (select),
    .enable0 (enable0),
    .enable1 (enable1)
  );

  // ---------------------------------------------------------------------------
  // Output gate
  // ---------------------------------------------------------------------------
  // The test clock is kept off the tree's path: the gate takes the pulse and
  // scan clocks directly and splits enable1 by scan_en. enable1 moves on the
  // test clock's falling edge, after the falling edges of both clocks, and
  // scan_en moves only while both are low, so no enable moves while its clock
  // is high.
  assign pulse_enable = enable1 & scan_en_n;
  assign shift_enable = enable1 & scan_en;

  AO222x2_ASAP7_75t_R u_gate (
    .A1 (func_clk),
    .A2 (enable0),
    .B1 (pulse_clk),
    .B2 (pulse_enable),
    .C1 (scan_clk),
    .C2 (shift_enable),
    .Y  (clk_out)
  );

endmodule
