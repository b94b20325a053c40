# ------------------------------------------------------------------------------
# sim_netlist.tcl  Verilog of the skewed netlist for simulation
# ------------------------------------------------------------------------------
yosys -import

set root $::env(RESET_ROOT)

read_verilog -lib $root/tests/reset/reset_delay.v
read_json $::env(RESET_SKEWED)
opt_clean
write_verilog -noattr $::env(RESET_VERILOG)
