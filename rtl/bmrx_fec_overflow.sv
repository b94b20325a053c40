// -----------------------------------------------------------------------------
// bmrx_fec_overflow.sv  Flip-flop overflow buffer for the codeword pool
// -----------------------------------------------------------------------------
module bmrx_fec_overflow #(
  parameter int WORDS = 48
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [63:0]              rdata
);

  logic [63:0] word [WORDS];

  assign rdata = word[raddr];

  always_ff @(posedge clk) begin
    if (we) begin
      word[waddr] <= wdata;
    end
  end

endmodule
