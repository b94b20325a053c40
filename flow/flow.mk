# ------------------------------------------------------------------------------
# flow.mk  Synthesis and physical stages through placed timing
# ------------------------------------------------------------------------------

FLOW_BUILD    := build/flow
FLOW_RESULTS  := build/flow/results
FLOW_THREADS  ?= 12
ECO_THREADS   ?= 4
# One OpenROAD session with the thread count given
openroad_session = openroad -no_init -exit -threads $(1)
FLOW_OPENROAD  = $(call openroad_session,$(FLOW_THREADS))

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

# Constraints that each stage reads: the func mode, or every mode
SDC_FUNC := $(addprefix constraints/, bmrx_common.sdc bmrx_func.sdc bmrx_ports.sdc bmrx_crossings.sdc)
SDC_ALL  := $(sort $(wildcard constraints/*.sdc))

STAMP_synth         = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_canonicalize.tcl
STAMP_floorplan     = $(FLOW_RESULTS)/1_synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_scan_flops    = $(FLOW_RESULTS)/2_floorplan.odb flow/scan_flops.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_place         = $(FLOW_RESULTS)/2_scan_flops.odb flow/place.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_FUNC)
STAMP_scan          = $(FLOW_RESULTS)/3_place.odb flow/scan_chains.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_FUNC)
STAMP_placed_timing = $(FLOW_RESULTS)/3_scan.odb flow/placed_timing.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_ALL)

STAMP_cts           = $(FLOW_RESULTS)/3_scan.odb flow/cts.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_FUNC) \
                      constraints/bmrx_cts.sdc
STAMP_hold_shift    = $(FLOW_RESULTS)/4_cts.odb flow/hold.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_ALL)
STAMP_hold          = $(FLOW_RESULTS)/4_hold_shift.odb flow/hold.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_ALL)
STAMP_grt           = $(FLOW_RESULTS)/4_hold.odb flow/grt.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_FUNC)
STAMP_route         = $(FLOW_RESULTS)/5_1_grt.odb flow/route.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_eco           = $(FLOW_RESULTS)/5_2_route.odb flow/eco.tcl $(FLOW_SCRIPTS_COMMON) $(SDC_ALL)
STAMP_final         = $(FLOW_RESULTS)/5_3_eco.odb flow/final.tcl $(FLOW_SCRIPTS_COMMON)
STAMP_gds           = $(FLOW_RESULTS)/6_final.def

# The hash goes to a temporary file of its own, so that two make invocations
# that reach the same stamp at once (check-floorplan and check-final side by
# side) do not share one; the rename is atomic.
$(FLOW_BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ echo "$(FLOW_DONT_USE)"; sha256sum $(STAMP_$*); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new; mv $$new $@; fi

$(FLOW_BUILD)/stamps/floorplan.sum:     $(FLOW_RESULTS)/1_synth.v
$(FLOW_BUILD)/stamps/scan_flops.sum:    $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_BUILD)/stamps/place.sum:         $(FLOW_RESULTS)/2_scan_flops.odb
$(FLOW_BUILD)/stamps/scan.sum:          $(FLOW_RESULTS)/3_place.odb
$(FLOW_BUILD)/stamps/placed_timing.sum: $(FLOW_RESULTS)/3_scan.odb
$(FLOW_BUILD)/stamps/cts.sum:           $(FLOW_RESULTS)/3_scan.odb
$(FLOW_BUILD)/stamps/hold_shift.sum:    $(FLOW_RESULTS)/4_cts.odb
$(FLOW_BUILD)/stamps/hold.sum:          $(FLOW_RESULTS)/4_hold_shift.odb
$(FLOW_BUILD)/stamps/grt.sum:           $(FLOW_RESULTS)/4_hold.odb
$(FLOW_BUILD)/stamps/route.sum:         $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_BUILD)/stamps/eco.sum:           $(FLOW_RESULTS)/5_2_route.odb
$(FLOW_BUILD)/stamps/final.sum:         $(FLOW_RESULTS)/5_3_eco.odb
$(FLOW_BUILD)/stamps/gds.sum:           $(FLOW_RESULTS)/6_final.def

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

# ------------------------------------------------------------------------------
# Clock trees, routing and views
# ------------------------------------------------------------------------------

.PHONY: cts grt route eco final gds
cts:   $(FLOW_RESULTS)/4_hold.odb
grt:   $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
eco:   $(FLOW_RESULTS)/5_3_eco.odb
final: $(FLOW_RESULTS)/6_final.odb
gds:   $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_BUILD)/stamps/cts.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -40 $(FLOW_LOGS)/4_cts.log; exit 1; }

$(FLOW_RESULTS)/4_hold_shift.odb: $(FLOW_BUILD)/stamps/hold_shift.sum
	@mkdir -p $(FLOW_LOGS)
	HOLD_MODE=shift HOLD_CORNERS=ff HOLD_INPUT=4_cts.odb HOLD_OUTPUT=4_hold_shift.odb \
	  $(FLOW_OPENROAD) flow/hold.tcl > $(FLOW_LOGS)/4_hold_shift.log 2>&1 || { tail -40 $(FLOW_LOGS)/4_hold_shift.log; exit 1; }

$(FLOW_RESULTS)/4_hold.odb: $(FLOW_BUILD)/stamps/hold.sum
	@mkdir -p $(FLOW_LOGS)
	HOLD_MODE=capture HOLD_CORNERS="ss ff" HOLD_INPUT=4_hold_shift.odb HOLD_OUTPUT=4_hold.odb \
	  $(FLOW_OPENROAD) flow/hold.tcl > $(FLOW_LOGS)/4_hold.log 2>&1 || { tail -40 $(FLOW_LOGS)/4_hold.log; exit 1; }

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_BUILD)/stamps/grt.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/grt.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 || { tail -40 $(FLOW_LOGS)/5_1_grt.log; exit 1; }

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_BUILD)/stamps/route.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1 || { tail -40 $(FLOW_LOGS)/5_2_route.log; exit 1; }

# The earliest clock leaves are slowed first. Setup and slew are repaired at
# SS and hold at FF, one mode and one corner a session, and a last session
# routes the nets that the repairs opened. Each session reads the parasitics
# extracted from its input database, and the check sessions time the routed
# result. Only the routing session uses the full thread count. The six check
# sessions only read the routed database (about 5 GB each) and run side by
# side, two threads each.
ECO_STEPS := extract:5_2_route.odb:5_2_route.spef \
             trim:5_2_route.odb:5_3_eco_trim.odb \
             func_ss:5_3_eco_trim.odb:5_3_eco_func_ss.odb \
             func_ff:5_3_eco_func_ss.odb:5_3_eco_func_ff.odb \
             capture_ss:5_3_eco_func_ff.odb:5_3_eco_capture_ss.odb \
             capture_ff:5_3_eco_capture_ss.odb:5_3_eco_capture_ff.odb \
             shift_ff:5_3_eco_capture_ff.odb:5_3_eco_shift_ff.odb \
             route:5_3_eco_shift_ff.odb:5_3_eco.odb
ECO_CHECKS := check_func_ss check_func_ff check_capture_ss check_capture_ff \
              check_shift_ss check_shift_ff

# The check sessions run side by side and append to one report, so their
# lines land in the order in which the sessions end. This puts them back in
# the order of ECO_CHECKS, each session's lines in their own order, after
# the repair steps' lines, and fails if a line would be lost or doubled.
eco_report_order = report=$(1); ordered=$$(mktemp $$report.XXXXXX); \
	{ grep -v '^check_' $$report; test $$? -le 1; } > $$ordered \
	&& for name in $(ECO_CHECKS); do { grep "^$$name " $$report; test $$? -le 1; } >> $$ordered || break; done \
	&& test $$(sort $$ordered | sha256sum | cut -c1-64) = $$(sort $$report | sha256sum | cut -c1-64) \
	|| { rm -f $$ordered; echo "5_3_eco.rpt: check lines could not be put in order"; exit 1; }; \
	mv $$ordered $$report

# A route session that meets a pin without access point lists the pin's net
# in 5_3_eco_blocked.txt and stops. The next session starts from the same
# input with that net's wires removed, up to three sessions.
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_BUILD)/stamps/eco.sum
	@mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_RESULTS)/5_3_eco_blocked.txt
	for step in $(ECO_STEPS); do \
	  IFS=: read name input output <<< "$$step"; \
	  case $$name in route) threads=$(FLOW_THREADS); sessions=3 ;; *) threads=$(ECO_THREADS); sessions=1 ;; esac; \
	  for session in $$(seq $$sessions); do \
	    log=$(FLOW_LOGS)/5_3_eco_$$name$$(test $$session = 1 || echo _$$session).log; \
	    listed=$$({ cat $(FLOW_RESULTS)/5_3_eco_blocked.txt 2>/dev/null || true; } | wc -l); \
	    ECO_STEP=$$name ECO_INPUT=$$input ECO_OUTPUT=$$output \
	      $(call openroad_session,$$threads) flow/eco.tcl > $$log 2>&1 && break; \
	    test $$session -lt $$sessions \
	      && test $$({ cat $(FLOW_RESULTS)/5_3_eco_blocked.txt 2>/dev/null || true; } | wc -l) -gt $$listed \
	      || { tail -40 $$log; exit 1; }; \
	  done; \
	done
	pids=""; for name in $(ECO_CHECKS); do \
	  ECO_STEP=$$name ECO_INPUT=5_3_eco.odb ECO_OUTPUT= \
	    $(call openroad_session,2) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco_$$name.log 2>&1 & \
	  pids="$$pids $$!:$$name"; \
	done; \
	failed=""; for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	done; \
	for name in $$failed; do tail -40 $(FLOW_LOGS)/5_3_eco_$$name.log; done; \
	test -z "$$failed" || { echo "ECO check sessions failed:$$failed"; exit 1; }
	$(call eco_report_order,$(FLOW_BUILD)/reports/5_3_eco.rpt)
	cat $(FLOW_BUILD)/reports/5_3_eco.rpt

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def: $(FLOW_BUILD)/stamps/final.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || { tail -40 $(FLOW_LOGS)/6_final.log; exit 1; }

# The GDS is streamed with the flow's own KLayout scripts. Their technology
# file is generated at run time under build/, with LEF paths that count from
# the results folder. The SRAMs have no layout and stay empty cells.
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
KLAYOUT_DIR  := $(FLOW_BUILD)/klayout
KLAYOUT_LEFS := $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
KLAYOUT_GDS  := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_BUILD)/stamps/gds.sum
	@mkdir -p $(FLOW_LOGS) $(KLAYOUT_DIR)
	cp $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(KLAYOUT_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_DIR)/klayout_tech.lef $(KLAYOUT_LEFS) \
	  --reference-dir $(FLOW_RESULTS) \
	  --map-files > $(FLOW_LOGS)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bmrx \
	  -rd in_def=$(FLOW_RESULTS)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -40 $(FLOW_LOGS)/6_gds.log; exit 1; }
