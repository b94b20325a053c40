// -----------------------------------------------------------------------------
// bmrx_gf_inv.sv  GF(2^8) inverse lookup, polynomial 0x11D
// -----------------------------------------------------------------------------
module bmrx_gf_inv (
  input  logic [7:0] a,
  output logic [7:0] y
);

  // Entry v, in bits 8v+7:8v, holds the inverse of v and entry 0 holds zero.
  // alpha^e and alpha^-e are stepped together to fill it.
  function automatic logic [2047:0] build_table();
    logic [2047:0] inverse;
    logic [7:0]    value;
    logic [7:0]    reciprocal;
    inverse = '0;
    value = 8'h01;
    reciprocal = 8'h01;
    for (int e = 0; e < 255; e++) begin
      inverse[8*value +: 8] = reciprocal;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
      reciprocal = {1'b0, reciprocal[7:1]} ^ (reciprocal[0] ? 8'h8E : 8'h00);
    end
    return inverse;
  endfunction

  localparam logic [2047:0] INVERSE = build_table();

  assign y = INVERSE[8*a +: 8];

endmodule
