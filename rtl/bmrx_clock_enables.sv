// -----------------------------------------------------------------------------
// bmrx_clock_enables.sv  Glitch-free clock mux enable flops
// -----------------------------------------------------------------------------
module bmrx_clock_enables (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic enable0,
  output logic enable1
);

  logic arm0_q;
  logic arm1_q;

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
      enable0 <= 1'b0;
    end else begin
      enable0 <= arm0_q;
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
      enable1 <= 1'b0;
    end else begin
      enable1 <= arm1_q;
    end
  end

endmodule
