// -----------------------------------------------------------------------------
// kit_cells.v  Port-only kit cells for netlist analysis
// -----------------------------------------------------------------------------
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule

(* blackbox *)
module AO222x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, input C1, input C2, output Y);
endmodule

(* blackbox *)
module INVx1_ASAP7_75t_R (input A, output Y);
endmodule
