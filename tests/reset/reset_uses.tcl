# ------------------------------------------------------------------------------
# reset_uses.tcl  Flat generic netlist for the reset-use search
# ------------------------------------------------------------------------------
yosys -import

set root $::env(RESET_ROOT)
set rtl  $::env(RESET_RTL)
set out  $::env(RESET_NETLIST)

read_verilog -lib $root/macros/fakeram_256x64.v $root/macros/fakeregfile_128x64.v
read_verilog -lib $root/tests/reset/kit_cells.v
read_slang {*}[lsort [glob $rtl/*.sv]] --top bmrx
hierarchy -top bmrx

# Marks the stages of the synchronizers (bmrx_sync and bmrx_reset_sync), whose
# first stage is meant to sample a foreign signal
setattr -set synchronizer_stage 1 w:*.stage_q

yosys proc
flatten
opt_expr
opt_clean
yosys memory -nomap
opt -fast
memory_map
opt -fast
techmap
opt -fast
write_json $out
