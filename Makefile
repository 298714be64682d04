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

.PHONY: all test model cases lane top signoff clean FORCE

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

clean:
	rm -rf $(BUILD)/*

FORCE:
