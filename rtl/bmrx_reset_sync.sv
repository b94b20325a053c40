// -----------------------------------------------------------------------------
// bmrx_reset_sync.sv  Reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------
module bmrx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan patterns own every flop in test mode, so the reset stays released
  assign rst_n = stage_q[1] | test_mode;

endmodule
