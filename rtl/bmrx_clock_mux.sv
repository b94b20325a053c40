// -----------------------------------------------------------------------------
// bmrx_clock_mux.sv  Glitch-free clock mux, static select
// -----------------------------------------------------------------------------
module bmrx_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic enable0;
  logic enable1;

  bmrx_clock_enables u_enables (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (select),
    .enable0 (enable0),
    .enable1 (enable1)
  );

  // Output gate
  AO22x2_ASAP7_75t_R u_gate (
    .A1 (clk0),
    .A2 (enable0),
    .B1 (clk1),
    .B2 (enable1),
    .Y  (clk_out)
  );

endmodule
