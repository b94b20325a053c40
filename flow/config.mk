# ------------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for bmrx
# ------------------------------------------------------------------------------

export DESIGN_NAME        = bmrx
export PLATFORM           = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(DESIGN_DIR)/../rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(DESIGN_DIR)/../constraints/bmrx_func.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The fakeregfile has no layout, so the merge must accept an empty cell.
export GDS_ALLOW_EMPTY    = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The platform defaults to the fast corner.
export CORNER             = WC

# LVT first gives the flops and clock buffers. The stock adder map and the
# ABC pass inside synth leave 1 ns paths about 160 ps short at SS, so both are
# dropped and the final ABC speed script maps the arithmetic.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Units stay separate modules, so that flat synthesis merges no equal
# registers across the four lanes and cells keep their unit's name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register arrays become flops and state registers keep their encoding, so
# that every flop is named for its RTL bit.
export SYNTH_CANONICALIZE_TCL  = $(DESIGN_DIR)/synth_canonicalize.tcl
