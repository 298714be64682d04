# ==================================================================
# handoff.mk  Hand-off views, pin orders and flat timing listings
# ==================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4
PYTHON_EXE ?= python3
LANE_BUILD ?= $(BUILD)/cdu_lane
TOP_BUILD  ?= $(BUILD)/fenugreek_cdu
LANE_VT    ?= LVT RVT SLVT

export FLOW_HOME ?= /opt/orfs/flow

HANDOFF      := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/cdu_lane
HANDOFF_TOP  := $(HANDOFF)/fenugreek_cdu
HANDOFF_OR   := openroad -exit -no_init -no_splash -threads $(THREADS)
MODES        := func shift

.PHONY: handoff handoff-lane handoff-top handoff-pins handoff-flat-timing pin-orders pin-orders-check \
        pin-orders-cdu_lane pin-orders-fenugreek_cdu pin-orders-check-cdu_lane pin-orders-check-fenugreek_cdu

handoff: handoff-lane handoff-top handoff-pins handoff-flat-timing

# ------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------

HANDOFF_LANE_VIEWS := $(addprefix $(HANDOFF_LANE)/cdu_lane,.gds .lef .v .spef _ss.lib _tt.lib _ff.lib \
                      $(foreach mode,$(MODES),_$(mode).sdc _budgets_$(mode).sdc))

handoff-lane: $(HANDOFF_LANE_VIEWS)

$(HANDOFF_LANE)/cdu_lane.gds: $(LANE_BUILD)/6_final.gds scripts/handoff/gds_view.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/gds_view.py cdu_lane $< $@

$(HANDOFF_LANE)/cdu_lane.lef $(HANDOFF_LANE)/cdu_lane.v $(HANDOFF_LANE)/cdu_lane.spef &: \
        $(LANE_BUILD)/6_final.odb scripts/handoff/level_views.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; HANDOFF_DB=$< HANDOFF_DIR=$(@D) $(HANDOFF_OR) scripts/handoff/level_views.tcl \
	    2>&1 | tee $(@D)/logs/views.log

# One session a corner, without a driving cell
$(HANDOFF_LANE)/cdu_lane_%.lib: $(LANE_BUILD)/6_final.odb $(HANDOFF_LANE)/cdu_lane.spef \
        scripts/handoff/lane_liberty.tcl constraints/cdu_lane_func.sdc constraints/cdu_lane_common.sdc
	set -o pipefail; LANE_BUILD=$(LANE_BUILD) LANE_VT="$(LANE_VT)" THREADS=$(THREADS) HANDOFF_CORNER=$* \
	    HANDOFF_DB=$< HANDOFF_DIR=$(@D) $(HANDOFF_OR) scripts/handoff/lane_liberty.tcl \
	    2>&1 | tee $(@D)/logs/liberty_$*.log

# The signed-off constraints of each mode, resolved, and the lane port
# budgets by port group
define handoff_lane_mode
$(HANDOFF_LANE)/cdu_lane_$(1).sdc $(HANDOFF_LANE)/cdu_lane_budgets_$(1).sdc &: $(LANE_BUILD)/6_final.odb \
        $(HANDOFF_LANE)/cdu_lane.spef scripts/handoff/mode_sdc.tcl constraints/cdu_lane_$(1).sdc \
        constraints/cdu_lane_common.sdc
	set -o pipefail; HANDOFF_LEVEL=cdu_lane HANDOFF_MODE=$(1) HANDOFF_DB=$$< HANDOFF_DIR=$$(@D) \
	    $(HANDOFF_OR) scripts/handoff/mode_sdc.tcl 2>&1 | tee $$(@D)/logs/sdc_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call handoff_lane_mode,$(mode))))

# ------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------

HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/fenugreek_cdu,.gds .lef .v .spef $(foreach mode,$(MODES),_$(mode).sdc))

handoff-top: $(HANDOFF_TOP_VIEWS)

# The lane's cell in the top's stream must hold the shapes of the lane
# GDS handed over with it.
$(HANDOFF_TOP)/fenugreek_cdu.gds: $(TOP_BUILD)/6_final.gds $(HANDOFF_LANE)/cdu_lane.gds scripts/handoff/gds_view.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/gds_view.py fenugreek_cdu $< $@ $(HANDOFF_LANE)/cdu_lane.gds

$(HANDOFF_TOP)/fenugreek_cdu.lef $(HANDOFF_TOP)/fenugreek_cdu.v $(HANDOFF_TOP)/fenugreek_cdu.spef &: \
        $(TOP_BUILD)/6_final.odb scripts/handoff/level_views.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; HANDOFF_DB=$< HANDOFF_DIR=$(@D) $(HANDOFF_OR) scripts/handoff/level_views.tcl \
	    2>&1 | tee $(@D)/logs/views.log

$(HANDOFF_TOP)/fenugreek_cdu_%.sdc: $(TOP_BUILD)/6_final.odb $(HANDOFF_TOP)/fenugreek_cdu.spef \
        $(HANDOFF_LANE)/cdu_lane_ss.lib scripts/handoff/mode_sdc.tcl constraints/fenugreek_cdu_%.sdc \
        constraints/fenugreek_cdu_common.sdc
	set -o pipefail; HANDOFF_LEVEL=fenugreek_cdu HANDOFF_MODE=$* HANDOFF_DB=$< HANDOFF_DIR=$(@D) \
	    HANDOFF_LANE_LIB=$(HANDOFF_LANE)/cdu_lane_ss.lib $(HANDOFF_OR) scripts/handoff/mode_sdc.tcl \
	    2>&1 | tee $(@D)/logs/sdc_$*.log

# ------------------------------------------------------------------
# Pin orders
# ------------------------------------------------------------------

# Pins are placed at the floorplan, so the earliest database that holds
# the final pins is the pin stage's: 2_2_pins of the lane, 2_3_pins of
# the top. The hand-off lists them again from the final databases, so
# that a pin moved by a later stage fails too.
PIN_ORDER    := $(HANDOFF_OR) scripts/handoff/pin_order.tcl
PIN_SOURCE_cdu_lane      := $(LANE_BUILD)/2_2_pins.odb
PIN_SOURCE_fenugreek_cdu := $(TOP_BUILD)/2_3_pins.odb
PIN_FINAL_cdu_lane       := $(LANE_BUILD)/6_final.odb
PIN_FINAL_fenugreek_cdu  := $(TOP_BUILD)/6_final.odb

# pin-orders rewrites the committed copies after a deliberate change of
# pins.
pin-orders: pin-orders-cdu_lane pin-orders-fenugreek_cdu

pin-orders-check: pin-orders-check-cdu_lane pin-orders-check-fenugreek_cdu

handoff-pins: $(HANDOFF)/pins/cdu_lane.final.pins $(HANDOFF)/pins/fenugreek_cdu.final.pins

define handoff_pins
pin-orders-$(1): $(PIN_SOURCE_$(1))
	PIN_DB=$$< PIN_OUT=pins/$(1).pins $(PIN_ORDER)

pin-orders-check-$(1): $(PIN_SOURCE_$(1))
	PIN_DB=$$< PIN_OUT=$(HANDOFF)/pins/$(1).pins $(PIN_ORDER)
	diff pins/$(1).pins $(HANDOFF)/pins/$(1).pins

$(HANDOFF)/pins/$(1).final.pins: $(PIN_FINAL_$(1)) FORCE
	PIN_DB=$$< PIN_OUT=$$@ $(PIN_ORDER)
	diff pins/$(1).pins $$@
endef
$(foreach level,cdu_lane fenugreek_cdu,$(eval $(call handoff_pins,$(level))))

# ------------------------------------------------------------------
# Flat timing listings
# ------------------------------------------------------------------

# The listings are written from the views handed over, one mode and
# corner at a time, since each session holds the whole strip (6.3 GB).
# A timing violation is a result to hand over, so the target fails only
# where a listing is missing or incomplete.
HANDOFF_FLAT := $(HANDOFF)/flat_timing
FLAT_RUNS    ?= func:SS func:FF shift:SS shift:FF

handoff-flat-timing: $(HANDOFF_FLAT)/excerpt.txt

$(HANDOFF_FLAT)/excerpt.txt: $(HANDOFF_LANE)/cdu_lane.v $(HANDOFF_LANE)/cdu_lane.spef \
        $(HANDOFF_TOP)/fenugreek_cdu.v $(HANDOFF_TOP)/fenugreek_cdu.spef scripts/handoff/flat_excerpt.tcl \
        scripts/flat_timing.sh scripts/flat_timing.tcl scripts/flat_link.tcl scripts/flat_ports.tcl
	@mkdir -p $(@D)
	rm -f $(@D)/*.log $(@D)/*.txt
	for run in $(FLAT_RUNS); do \
	    FLAT_RUNS=$$run FLAT_OUT=$(@D) \
	    FLAT_LANE_NETLIST=$(HANDOFF_LANE)/cdu_lane.v FLAT_LANE_SPEF=$(HANDOFF_LANE)/cdu_lane.spef \
	    FLAT_TOP_NETLIST=$(HANDOFF_TOP)/fenugreek_cdu.v FLAT_TOP_SPEF=$(HANDOFF_TOP)/fenugreek_cdu.spef \
	    scripts/flat_timing.sh || echo "handoff: $$run has violations or stopped early"; \
	done
	tclsh scripts/handoff/flat_excerpt.tcl $(@D) "Flat timing of the hand-off views" $@
	grep -E '^flat (func|shift) ' $@

FORCE:
