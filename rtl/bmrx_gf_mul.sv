// -----------------------------------------------------------------------------
// bmrx_gf_mul.sv  GF(2^8) multiplier, polynomial 0x11D
// -----------------------------------------------------------------------------
module bmrx_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  // Operand b only gates the partial products, so a late or heavily loaded
  // signal should be connected to b.
  logic [7:0][7:0] shifted;
  logic [7:0][7:0] partial;
  logic [3:0][7:0] sum_pair;

  // a times alpha^k
  assign shifted[0] = a;

  for (genvar k = 1; k < 8; k++) begin : g_shift
    assign shifted[k] = {shifted[k-1][6:0], 1'b0} ^ (shifted[k-1][7] ? 8'h1D : 8'h00);
  end

  // gated partial products
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      partial[k] = shifted[k] & {8{b[k]}};
    end
  end

  // balanced sum
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_pair[k] = partial[2*k] ^ partial[2*k+1];
    end
  end

  assign y = (sum_pair[0] ^ sum_pair[1]) ^ (sum_pair[2] ^ sum_pair[3]);

endmodule
