# ==================================================================
# Makefile  Fenugreek-CDU build, flow and sign-off targets
# ==================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4
SIGNATURE  := scripts/signature.sh
PYTHON     ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all test ci model cases cases-check lane top signoff clean FORCE

all: lane top

# ------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------

model:
	$(PYTHON) -m model.selfcheck

cases:
	$(PYTHON) -m model.cases

# ------------------------------------------------------------------
# Physical flow, one fragment per level
# ------------------------------------------------------------------

include flow/cdu_lane.mk
include flow/fenugreek_cdu.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The checks that every landing runs: the committed cases match their
# generator, the model checks itself, both levels pass lock, design,
# bench and mutants, the lane is placed with its floorplan and scan
# targets held, and every level passes the early sign-off.
SIGNOFF_CI ?= lock,design,bench,mutants

test: ci

ci: cases-check model ci-function-cdu_lane ci-function-fenugreek_cdu lane-ci ci-early-cdu_lane \
    top-synth ci-early-fenugreek_cdu

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) -m model.cases --out $(BUILD)/cases >/dev/null
	diff -r -q $(BUILD)/cases tests/cases

ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI)

ci-early-cdu_lane: lane-ci
	signoff run signoff/cdu_lane.toml --early $(LANE_BUILD)/3_1_global.odb

ci-early-fenugreek_cdu: top-synth
	signoff run signoff/fenugreek_cdu.toml --early $(TOP_BUILD)/1_synth.v

clean:
	rm -rf $(BUILD)/*

FORCE:
