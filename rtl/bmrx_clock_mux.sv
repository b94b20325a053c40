// -----------------------------------------------------------------------------
// bmrx_clock_mux.sv  Glitch-free clock mux, static select
// -----------------------------------------------------------------------------
module bmrx_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic arm0_q;
  logic enable0_q;
  logic arm1_q;
  logic enable1_q;

  // Each side's enable is cleared asynchronously while the other side is
  // selected, so the mux comes up from any power-up state even when the
  // unselected clock is stopped.

  // clk0 side
  always_ff @(posedge clk0 or posedge select) begin
    if (select) begin
      arm0_q <= 1'b0;
    end else begin
      arm0_q <= 1'b1;
    end
  end

  always_ff @(negedge clk0 or posedge select) begin
    if (select) begin
      enable0_q <= 1'b0;
    end else begin
      enable0_q <= arm0_q;
    end
  end

  // clk1 side
  always_ff @(posedge clk1 or negedge select) begin
    if (!select) begin
      arm1_q <= 1'b0;
    end else begin
      arm1_q <= 1'b1;
    end
  end

  always_ff @(negedge clk1 or negedge select) begin
    if (!select) begin
      enable1_q <= 1'b0;
    end else begin
      enable1_q <= arm1_q;
    end
  end

  // Output gate
  AO22x2_ASAP7_75t_R u_gate (
    .A1 (clk0),
    .A2 (enable0_q),
    .B1 (clk1),
    .B2 (enable1_q),
    .Y  (clk_out)
  );

endmodule
