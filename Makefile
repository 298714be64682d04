# ==================================================================
# Makefile  Fenugreek-CDU build, flow and sign-off targets
# ==================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4
# The detailed routes, the top's other stages and the sign-off runs have
# counts of their own, pinned so that a run repeats: runs 26 and 30
# routed on 12 threads.
ROUTE_THREADS ?= 12
TOP_THREADS   ?= 8
SIGNOFF_JOBS  ?= 8
SIGNATURE  := scripts/signature.sh
PYTHON     ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all test ci model cases cases-check lane top signoff release release-cdu_lane release-fenugreek_cdu clean FORCE \
        check-floorplan-lane check-floorplan-top scan-enable-lane-placed scan-enable-timing \
        scan-enable-cdu_lane scan-enable-fenugreek_cdu reset-sim reset-sim-netlist flat-timing budget-report check-targets boundary-tracks ir-lane-pins \
        workload-sweep

all: lane top

# ------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------

model:
	$(PYTHON) -m model.selfcheck

cases:
	$(PYTHON) -m model.cases
	$(PYTHON) -m tests.edge_cases

# ------------------------------------------------------------------
# Physical flow, one fragment per level
# ------------------------------------------------------------------

include flow/cdu_lane.mk
include flow/fenugreek_cdu.mk
include flow/handoff.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The checks that every landing runs: the committed cases match their
# generator, the model checks itself, both levels pass lock, design,
# bench and coverage, the lane passes mutants and is placed with its
# floorplan and scan targets held and scan_en timed in shift mode, every
# level passes the early sign-off, and the lane's pins match the
# committed pin order.
SIGNOFF_CI_cdu_lane      := lock,design,bench,coverage,mutants
SIGNOFF_CI_fenugreek_cdu := lock,design,bench,coverage

test: ci

ci: cases-check model ci-function-cdu_lane ci-function-fenugreek_cdu lane-ci check-floorplan-lane \
    scan-enable-lane-placed ci-early-cdu_lane top-synth ci-early-fenugreek_cdu pin-orders-check-cdu_lane

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) -m model.cases --out $(BUILD)/cases >/dev/null
	$(PYTHON) -m tests.edge_cases --out $(BUILD)/cases >/dev/null
	diff -r -q $(BUILD)/cases tests/cases

ci-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$*.function \
	    --only $(SIGNOFF_CI_$*) $(SIGNOFF_CI_ARGS_$*)

ci-early-cdu_lane: lane-ci
	signoff run signoff/cdu_lane.toml --early $(LANE_BUILD)/3_1_global.odb

ci-early-fenugreek_cdu: top-synth
	signoff run signoff/fenugreek_cdu.toml --early $(TOP_BUILD)/1_synth.v

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads 1

check-floorplan-lane: lane-ci
	FLOORPLAN_DB=$(LANE_BUILD)/3_1_global.odb FLOORPLAN_START_DB=$(LANE_BUILD)/2_5_scan.odb \
	    FLOORPLAN_SETTINGS=flow/cdu_lane/setup.tcl $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-floorplan-top: top-place
	FLOORPLAN_DB=$(TOP_BUILD)/3_3_repair.odb FLOORPLAN_SETTINGS=flow/fenugreek_cdu/setup.tcl \
	    $(OPENROAD_CHECK) scripts/check_floorplan.tcl

reset-sim:
	scripts/reset_sim.sh

# scan_en timed in shift mode up to every scan select and test enable
SCAN_ENABLE := $(OPENROAD_CHECK) scripts/scan_enable_timing.tcl

scan-enable-lane-placed: lane-ci
	SCAN_LEVEL=cdu_lane SCAN_DB=$(LANE_BUILD)/3_1_global.odb SCAN_SPEF=placement SCAN_CORNER=ss $(SCAN_ENABLE)

scan-enable-timing: scan-enable-cdu_lane scan-enable-fenugreek_cdu

scan-enable-cdu_lane: lane-final
	for corner in ss ff; do \
	    SCAN_LEVEL=cdu_lane SCAN_DB=$(LANE_BUILD)/6_final.odb SCAN_SPEF=$(LANE_BUILD)/6_final.spef \
	        SCAN_CORNER=$$corner $(SCAN_ENABLE) || exit 1; \
	done

scan-enable-fenugreek_cdu: top-final lane-views
	for corner in ss ff; do \
	    SCAN_LEVEL=fenugreek_cdu SCAN_DB=$(TOP_BUILD)/6_final.odb SCAN_SPEF=$(TOP_BUILD)/6_final.spef \
	        SCAN_VIEWS=$(TOP_VIEWS) SCAN_CORNER=$$corner $(SCAN_ENABLE) || exit 1; \
	done

reset-sim-netlist: top-final lane-final
	RESET_TOP_NETLIST=$(TOP_BUILD)/6_final.v RESET_LANE_NETLIST=$(LANE_BUILD)/6_final.v scripts/reset_sim.sh

scan-shift-%:
	tclsh scripts/scan_shift.tcl $*

flat-timing:
	scripts/flat_timing.sh

budget-report:
	sta -no_init -no_splash -threads 1 -exit scripts/budget_report.tcl

check-targets:
	$(PYTHON) scripts/check_targets.py --workload-sweep $(BUILD)/workload_sweep/summary.json

# The sustained workload of specification section 9.3 from every start
# phase: the workload run's queries offered from 576 successive start
# cycles, the least figure kept
workload-sweep:
	$(PYTHON) scripts/workload_sweep.py --jobs $(THREADS) --out $(BUILD)/workload_sweep

# Static IR drop at the lanes' supply pins with each lane's current
# spread along its straps, in place of the sign-off's lane figure
ir-lane-pins:
	THREADS=2 scripts/ir_lane_pins.sh

# Routed nets across the bank cluster's column boundaries against the
# specification's track budget
boundary-tracks: top-final
	$(PYTHON) scripts/boundary_tracks.py $(TOP_BUILD)/6_final.def

# ------------------------------------------------------------------
# Sign-off of both levels and the own checks
# ------------------------------------------------------------------

# Each part is its own target, so make -k signoff runs them all and
# reports every failure.
signoff: signoff-cdu_lane signoff-fenugreek_cdu reset-sim reset-sim-netlist scan-shift-cdu_lane \
         scan-shift-fenugreek_cdu scan-enable-timing flat-timing budget-report check-targets boundary-tracks ir-lane-pins \
         workload-sweep

signoff-cdu_lane: lane-final lane-views
	signoff run signoff/cdu_lane.toml -j $(SIGNOFF_JOBS)

signoff-fenugreek_cdu: signoff-cdu_lane top-final
	signoff run signoff/fenugreek_cdu.toml -j $(SIGNOFF_JOBS)

# The release bars on both levels, each in a folder of its own, after
# the whole sign-off of each level
release: signoff release-cdu_lane release-fenugreek_cdu

release-cdu_lane: signoff-cdu_lane
	signoff run signoff/cdu_lane.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release/cdu_lane

release-fenugreek_cdu: signoff-fenugreek_cdu
	signoff run signoff/fenugreek_cdu.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release/fenugreek_cdu

scan-shift-cdu_lane: lane-final
scan-shift-fenugreek_cdu: top-final lane-views
flat-timing budget-report check-targets: signoff-fenugreek_cdu
check-targets: workload-sweep
ir-lane-pins: signoff-cdu_lane top-final

clean:
	rm -rf $(BUILD)/*

FORCE:
