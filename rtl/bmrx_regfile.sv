// -----------------------------------------------------------------------------
// bmrx_regfile.sv  Clock-gated flip-flop register file
// -----------------------------------------------------------------------------
module bmrx_regfile #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] row_data [DEPTH];

  // Each row has its own clock gate, so the rows need no hold multiplexer.
  // The rows hold no reset. Instances named u_store* stay off the scan
  // chains, like an SRAM array.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    bmrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (we && waddr == AW'(row)),
      .test_enable (test_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= wdata;
    end

    assign row_data[row] = row_q;
  end

  assign rdata = row_data[raddr];

endmodule
