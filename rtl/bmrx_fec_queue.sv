// -----------------------------------------------------------------------------
// bmrx_fec_queue.sv  Queue pointers and fill level
// -----------------------------------------------------------------------------
module bmrx_fec_queue #(
  parameter int DEPTH = 32,
  parameter int AW    = $clog2(DEPTH),
  parameter int LW    = $clog2(DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          push,
  input  logic          pop,
  output logic [AW-1:0] write_address,
  output logic [AW-1:0] read_address,
  output logic [LW-1:0] level
);

  localparam logic [AW-1:0] LAST = AW'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_address <= (write_address == LAST) ? '0 : write_address + 1'b1;
      end
      if (pop) begin
        read_address <= (read_address == LAST) ? '0 : read_address + 1'b1;
      end
      if (push && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !push) begin
        level <= level - 1'b1;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == LW'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && level == '0));

endmodule
