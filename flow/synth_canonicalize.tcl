# ------------------------------------------------------------------------------
# synth_canonicalize.tcl  Register names kept for the RTL comparison
# ------------------------------------------------------------------------------

# Sourced by the flow's synthesis right after elaboration. Register arrays
# with constant write addresses (the lanes' half counts, transitions and
# history) are mapped to flops here, one flop per RTL bit, before the memory
# passes merge their write ports into wide rows whose bits no longer carry
# the RTL's indices. State registers keep their RTL encoding instead of the
# one-hot recoding of the FSM pass. Both changes keep the logic equal; they
# let the sign-off comparison with the RTL pair each flop with its RTL bit,
# which failed on run 9 for 233 registers.
memory_collect
memory_map
opt_clean

setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i
