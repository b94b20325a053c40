# ------------------------------------------------------------------------------
# Makefile  Fiesole-BMRX build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
THREADS     ?= 8
SIGNOFF     := signoff run signoff/bmrx.toml

.PHONY: all ci cases cases-check model-check lint lane bench early signoff clean

all: place

# ------------------------------------------------------------------------------
# Model and case files
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) -m model.gen_cases

cases-check:
	$(PYTHON) -m model.gen_cases --check

model-check:
	$(PYTHON) -m model.selftest

# ------------------------------------------------------------------------------
# RTL checks
# ------------------------------------------------------------------------------

# The RTL instantiates kit cells in its clock wrappers, so their models come too
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
                asap7sc7p5t_INVBUF_RVT_TT_201020.v)

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module bmrx rtl/*.sv macros/*.v $(KIT_MODELS)

lane:
	bash tests/lane/run.sh

bench:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/bench

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk

early: scan
	$(SIGNOFF) --early build/flow/results/3_scan.odb -j $(THREADS) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci: cases-check model-check bench lane place early check-floorplan

signoff:
	$(SIGNOFF)

clean:
	rm -rf build/*
