# ------------------------------------------------------------------------------
# Makefile  Fiesole-BMRX build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
THREADS     ?= 8
SIGNOFF     := signoff run signoff/bmrx.toml

.PHONY: all ci cases cases-check model-check lint lane bench ir-sources early signoff clean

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
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk

# Bump feed points for the IR analysis, written into signoff/bmrx.toml from
# the grid of the floorplan
ir-sources: $(FLOW_RESULTS)/2_floorplan.odb
	IR_DB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/ir_sources.tcl

early: scan
	$(SIGNOFF) --early build/flow/results/3_scan.odb -j $(THREADS) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci: cases-check model-check bench lane reset-uses place early check-floorplan

# ------------------------------------------------------------------------------
# Own checks of the final design
# ------------------------------------------------------------------------------

FINAL_DB   := build/flow/results/6_final.odb
FINAL_SPEF := build/flow/results/6_final.spef
SIM_DB     ?= $(FINAL_DB)

.PHONY: scan-shift four-state occ-phases clock-check check-final reset-uses reset-sim own-checks
scan-shift:
	bash scripts/scan_shift.sh $(SIM_DB)

four-state:
	bash scripts/four_state.sh

occ-phases:
	bash scripts/occ_phases.sh $(SIM_DB)

# Reset nets that reach logic which they do not reset, searched in the RTL
reset-uses:
	bash tests/reset/uses.sh

# Receive and core resets at many phases on a netlist of the RTL in which
# every input that a reset reaches has its own delay
reset-sim:
	bash tests/reset/sim.sh

# Skew and insertion delay in func and capture at both corners, one session
# each, from the routed database and its extracted parasitics
clock-check:
	@mkdir -p build/flow/reports
	@status=0; for mode in func capture; do for corner in ss ff; do \
	  CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    openroad -no_init -exit -threads 4 scripts/clock_tree_check.tcl \
	    > build/flow/reports/clock_$${mode}_$${corner}.txt 2>&1 || status=1; \
	  grep -A4 "^CLOCK\|rror" build/flow/reports/clock_$${mode}_$${corner}.txt; \
	done; done; exit $$status

check-final: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=final openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# Every own check runs even when an earlier one fails, and the target fails
# if any did.
OWN_CHECKS := check-floorplan check-final clock-check scan-shift four-state occ-phases lane reset-uses \
              reset-sim

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are written from the final results, which RESULTS can point at
# another run's folder. RUN names the run in every view's header.
RUN             ?= unnamed
RESULTS         ?= $(FLOW_RESULTS)
HANDOFF         := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_FILES   := bmrx.gds bmrx.lef bmrx.v bmrx_logic.v bmrx_pins.csv bmrx_pins.rst \
                   bmrx_ss.spef bmrx_tt.spef bmrx_ff.spef \
                   bmrx_func.sdc bmrx_shift.sdc bmrx_capture.sdc \
                   bmrx_ss.lib bmrx_tt.lib bmrx_ff.lib \
                   bmrx_ss_early.lib bmrx_tt_early.lib bmrx_ff_early.lib

HANDOFF_OPENROAD = HANDOFF_RESULTS=$(RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_RUN="$(RUN)" \
                   HANDOFF_PYTHON=$(PYTHON) \
                   HANDOFF_COMMIT=$$(git rev-parse --short HEAD) \
                   HANDOFF_TREE="$$(test -z "$$(git status --porcelain)" && echo clean tree || echo tree with local changes)" \
                   openroad -no_init -exit -threads $(HANDOFF_THREADS)

# A session fails on its exit status and on any error line in its log.
handoff_session = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
                  || { tail -30 $(HANDOFF_LOGS)/$(2).log; echo "FAIL handoff $(2)"; exit 1; }; \
                  if grep -E "^\[ERROR|^Error" $(HANDOFF_LOGS)/$(2).log; then echo "FAIL handoff $(2)"; exit 1; fi

.PHONY: handoff occ
handoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	test -s $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.gds $(HANDOFF)/bmrx.gds
	$(call handoff_session,HANDOFF_STEP=views $(HANDOFF_OPENROAD) flow/handoff.tcl,views)
	for mode in func shift capture; do \
	  $(call handoff_session,HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff.tcl,sdc_$$mode); \
	  $(call handoff_session,CHECK_STEP=sdc CHECK_MODE=$$mode $(HANDOFF_OPENROAD) scripts/check_handoff.tcl,check_sdc_$$mode); \
	done
	pids=""; for corner in ss tt ff; do \
	  ( $(call handoff_session,HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff.tcl,liberty_$$corner) ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(call handoff_session,CHECK_STEP=views $(HANDOFF_OPENROAD) scripts/check_handoff.tcl,check_views)
	$(PYTHON_EXE) scripts/check_notch.py $(HANDOFF)/bmrx.gds --notch $$(cat $(HANDOFF)/raw/notch.txt) \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
	$(PYTHON) scripts/handoff_pins.py $(HANDOFF) > $(HANDOFF)/bmrx_pins.rst
	rm -rf $(HANDOFF)/raw
	cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL $$file not written"; exit 1; }; \
	done && ls -l $(HANDOFF_FILES) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# The hand-off timing models against flat timing of the final database, port
# by port at SS, TT and FF (scripts/compare_model.sh); MODEL_VIEWS is the
# views' folder. Not part of the own checks: it reads the views, which
# make signoff does not build.
MODEL_VIEWS ?= $(HANDOFF)

.PHONY: timing-model-check
timing-model-check:
	PYTHON=$(PYTHON) bash scripts/compare_model.sh $(MODEL_VIEWS) $(RESULTS) build/timing-model-check

# Clock controller pulses over 64 trigger phases on the release netlist
OCC_NETLIST ?= $(RESULTS)/6_final.v

occ:
	bash scripts/occ_phases.sh $(OCC_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: the whole flow to GDS, the sign-off command and the
# project's own checks. The own checks (four threads) run beside the sign-off
# run, their output in build/own-checks.log, shown when both have ended; the
# target fails if either did.
signoff: gds
	@$(MAKE) --no-print-directory own-checks > build/own-checks.log 2>&1 & own=$$!; \
	status=0; \
	$(SIGNOFF) -j $(THREADS) --out build/signoff/full || status=1; \
	wait $$own || status=1; \
	cat build/own-checks.log; \
	exit $$status

clean:
	rm -rf build/*
