// -----------------------------------------------------------------------------
// bmrx_gf_mul_const.sv  GF(2^8) multiplication by alpha^POWER
// -----------------------------------------------------------------------------
module bmrx_gf_mul_const #(
  parameter int POWER = 0
) (
  input  logic [7:0] a,
  output logic [7:0] y
);

  // alpha^exponent, exponent taken modulo 255
  function automatic logic [7:0] alpha_power(input int exponent);
    int         reduced;
    logic [7:0] value;
    reduced = ((exponent % 255) + 255) % 255;
    value = 8'h01;
    for (int step = 0; step < reduced; step++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // column k, in bits 8k+7:8k, is alpha^(POWER + k)
  function automatic logic [63:0] build_columns(input int power);
    logic [63:0] columns;
    logic [7:0]  value;
    value = alpha_power(power);
    for (int k = 0; k < 8; k++) begin
      columns[8*k +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return columns;
  endfunction

  localparam logic [63:0] COLUMN = build_columns(POWER);

  always_comb begin
    y = '0;
    for (int k = 0; k < 8; k++) begin
      y = y ^ (COLUMN[8*k +: 8] & {8{a[k]}});
    end
  end

endmodule
