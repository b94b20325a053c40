# ------------------------------------------------------------------------------
# flow.mk  Synthesis and physical stages through placed timing
# ------------------------------------------------------------------------------

FLOW_BUILD    := build/flow
FLOW_RESULTS  := build/flow/results
FLOW_THREADS  ?= 6
FLOW_OPENROAD  = openroad -no_init -exit -threads $(FLOW_THREADS)

ORFS_WORK     := $(FLOW_BUILD)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/asap7/bmrx/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and yosys would map every flop to it. ICG* only
# stops the mapper and the resizer from choosing clock gates: the RTL's gates
# are instantiated cells and are kept.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
FLOW_SCRIPTS_COMMON := flow/settings.tcl

STAMP_synth         = $(sort $(wildcard rtl/*.sv)) flow/config.mk
STAMP_floorplan     = $(FLOW_RESULTS)/1_synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_scan_flops    = $(FLOW_RESULTS)/2_floorplan.odb flow/scan_flops.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_place         = $(FLOW_RESULTS)/2_scan_flops.odb flow/place.tcl $(FLOW_SCRIPTS_COMMON) \
                      $(wildcard constraints/*.sdc)
STAMP_scan          = $(FLOW_RESULTS)/3_place.odb flow/scan_chains.tcl $(FLOW_SCRIPTS_COMMON) \
                      $(wildcard constraints/*.sdc)
STAMP_placed_timing = $(FLOW_RESULTS)/3_scan.odb flow/placed_timing.tcl $(FLOW_SCRIPTS_COMMON) \
                      $(wildcard constraints/*.sdc)

$(FLOW_BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_DONT_USE)"; sha256sum $(STAMP_$*); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FLOW_BUILD)/stamps/floorplan.sum:     $(FLOW_RESULTS)/1_synth.v
$(FLOW_BUILD)/stamps/scan_flops.sum:    $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_BUILD)/stamps/place.sum:         $(FLOW_RESULTS)/2_scan_flops.odb
$(FLOW_BUILD)/stamps/scan.sum:          $(FLOW_RESULTS)/3_place.odb
$(FLOW_BUILD)/stamps/placed_timing.sum: $(FLOW_RESULTS)/3_scan.odb

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_RESULTS)/1_synth.v

$(FLOW_RESULTS)/1_synth.v: $(FLOW_BUILD)/stamps/synth.sum
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(FLOW_RESULTS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_WORK)/reports/asap7/bmrx/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	$(FLOW_OPENROAD) scripts/count_cells.tcl > $(FLOW_BUILD)/reports/synth_counts.txt 2>&1 \
	  || { cat $(FLOW_BUILD)/reports/synth_counts.txt; exit 1; }
	cat $(FLOW_BUILD)/reports/synth_counts.txt

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------

FLOW_LOGS := $(FLOW_BUILD)/logs

.PHONY: floorplan scan-flops place scan placed-timing check-floorplan
floorplan:     $(FLOW_RESULTS)/2_floorplan.odb
scan-flops:    $(FLOW_RESULTS)/2_scan_flops.odb
place:         $(FLOW_RESULTS)/3_place.odb
scan:          $(FLOW_RESULTS)/3_scan.odb
placed-timing: $(FLOW_BUILD)/reports/placed_timing.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -40 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(FLOW_RESULTS)/2_scan_flops.odb: $(FLOW_BUILD)/stamps/scan_flops.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/scan_flops.tcl > $(FLOW_LOGS)/2_scan_flops.log 2>&1 || { tail -40 $(FLOW_LOGS)/2_scan_flops.log; exit 1; }

$(FLOW_RESULTS)/3_place.odb: $(FLOW_BUILD)/stamps/place.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -40 $(FLOW_LOGS)/3_place.log; exit 1; }

$(FLOW_RESULTS)/3_scan.odb: $(FLOW_BUILD)/stamps/scan.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/scan_chains.tcl > $(FLOW_LOGS)/3_scan.log 2>&1 || { tail -40 $(FLOW_LOGS)/3_scan.log; exit 1; }

$(FLOW_BUILD)/reports/placed_timing.txt: $(FLOW_BUILD)/stamps/placed_timing.sum
	@mkdir -p $(FLOW_LOGS)
	for mode in func shift capture; do \
	  TIMING_MODE=$$mode $(FLOW_OPENROAD) flow/placed_timing.tcl > $(FLOW_LOGS)/3_timing_$$mode.log 2>&1 \
	    || { tail -40 $(FLOW_LOGS)/3_timing_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_BUILD)/reports/placed_timing_func.txt $(FLOW_BUILD)/reports/placed_timing_shift.txt \
	  $(FLOW_BUILD)/reports/placed_timing_capture.txt > $@

check-floorplan: $(FLOW_RESULTS)/3_scan.odb
	CHECK_DB=$(FLOW_RESULTS)/3_scan.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl
