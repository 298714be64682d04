# ==================================================================
# fenugreek_cdu.mk  Top-level flow targets
# ==================================================================

TOP_BUILD     := $(BUILD)/fenugreek_cdu
TOP_FLOW      := flow/fenugreek_cdu
TOP_RTL       ?= $(addprefix rtl/,fenugreek_cdu.sv cdu_reset_pipe.sv cdu_reg_block.sv cdu_dispatch.sv \
                 cdu_result_merge.sv cdu_mesh_load.sv cdu_station.sv cdu_match.sv cdu_bank.sv \
                 cdu_return.sv cdu_rotate_pick.sv cdu_sram_256x256.sv cdu_clock_gate.sv)
# The lane's RTL is read so that its ports elaborate, and the lane
# is then kept as a black box.
TOP_LANE_RTL  ?= $(filter-out $(TOP_RTL),$(LANE_RTL))
TOP_VT        ?= LVT RVT SLVT
TOP_VIEWS     ?= $(LANE_VIEWS)
TOP_SDC       := constraints/fenugreek_cdu_func.sdc constraints/fenugreek_cdu_shift.sdc \
                 constraints/fenugreek_cdu_common.sdc
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS      := $(TOP_BUILD)/orfs
TOP_NETLIST   := $(TOP_ORFS)/results/asap7/fenugreek_cdu/base/1_2_yosys.v
TOP_VIEW_FILES = $(TOP_VIEWS)/cdu_lane.lef $(TOP_VIEWS)/cdu_lane_ss.lib \
                 $(TOP_VIEWS)/cdu_lane_tt.lib $(TOP_VIEWS)/cdu_lane_ff.lib

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final

top: top-final

# ------------------------------------------------------------------
# Settings and signatures
# ------------------------------------------------------------------

# Make variables that change results are kept in a file, so that
# their signature moves with them.
$(TOP_BUILD)/settings: FORCE
	@mkdir -p $(@D)/logs
	@printf '%s\n' "TOP_VT=$(TOP_VT)" "TOP_VIEWS=$(TOP_VIEWS)" "TOP_RTL=$(TOP_RTL) $(TOP_LANE_RTL)" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_COMMON        = flow/common/asap7.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_BUILD)/settings \
                    $(TOP_VIEW_FILES)
TOP_INPUTS_synth  = $(TOP_RTL) $(TOP_LANE_RTL) $(TOP_FLOW)/config.mk $(TOP_BUILD)/settings
TOP_INPUTS_place  = $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_COMMON)
TOP_INPUTS_repair = $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/buses.tcl $(TOP_COMMON)
TOP_INPUTS_eco    = $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_COMMON)
TOP_INPUTS_route  = $(TOP_FLOW)/route.tcl flow/common/route_markers.tcl flow/common/route_round.sh $(TOP_COMMON)

$(TOP_BUILD)/signature/%: $(TOP_BUILD)/settings FORCE
	@$(SIGNATURE) $@ $(or $(TOP_INPUTS_$*),$(TOP_FLOW)/$*.tcl $(TOP_COMMON))

# The stages after synthesis read the lane views, so their signatures
# wait for the views, and a clean checkout builds the lane before them.
TOP_STAGES := floorplan macros pins pdn scan place repair cts clock_pins cts_repair global_route \
              route eco eco_apply finish
$(addprefix $(TOP_BUILD)/signature/,$(TOP_STAGES)): $(TOP_VIEW_FILES)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/signature/synth
	set -o pipefail; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(abspath $(TOP_ORFS)) \
	    TOP_ROOT=$(CURDIR) TOP_RTL="$(abspath $(TOP_RTL) $(TOP_LANE_RTL))" TOP_VT="$(TOP_VT)" \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(THREADS) \
	    clean_synth $(abspath $(TOP_NETLIST)) 2>&1 | tee $(TOP_BUILD)/logs/synth.log
	# Yosys writes the black-box lane with its parameter values, which no
	# netlist reader after it accepts, so they are taken off the instances.
	perl -0pe 's/cdu_lane #\(.*?\) (u_lane\d)/cdu_lane $$1/gs' $(TOP_NETLIST) >$@
	grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' \
	    $(TOP_ORFS)/reports/asap7/fenugreek_cdu/base/synth_stat.txt | tail -2

# ------------------------------------------------------------------
# Stages in openroad
# ------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
# The lane views are prerequisites, so a clean checkout builds the
# lane first. A stage runs on TOP_THREADS threads or on the count given
# as the second argument, with the settings of the third, and logs with
# the suffix of the fourth.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) TOP_VT="$(TOP_VT)" TOP_VIEWS=$(TOP_VIEWS) \
	    THREADS=$(or $(2),$(TOP_THREADS)) $(3) openroad -exit -no_init -no_splash -threads $(or $(2),$(TOP_THREADS)) \
	    $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_BUILD)/logs/$(1)$(4).log
endef

top-floorplan: $(TOP_BUILD)/2_4_pdn.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/signature/floorplan
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_2_macros.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/signature/macros
	$(call top_stage,macros)

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_macros.odb $(TOP_BUILD)/signature/pins
	$(call top_stage,pins)

$(TOP_BUILD)/2_4_pdn.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_BUILD)/signature/pdn
	$(call top_stage,pdn)

top-place: $(TOP_BUILD)/3_3_repair.odb

$(TOP_BUILD)/2_5_scan.odb: $(TOP_BUILD)/2_4_pdn.odb $(TOP_BUILD)/signature/scan
	$(call top_stage,scan)

$(TOP_BUILD)/3_1_place.odb: $(TOP_BUILD)/2_5_scan.odb $(TOP_BUILD)/signature/place
	$(call top_stage,place)

$(TOP_BUILD)/3_3_repair.odb: $(TOP_BUILD)/3_1_place.odb $(TOP_BUILD)/signature/repair
	$(call top_stage,repair)

top-cts: $(TOP_BUILD)/4_2_repair.odb

$(TOP_BUILD)/4_1_tree.odb: $(TOP_BUILD)/3_3_repair.odb $(TOP_BUILD)/signature/cts
	$(call top_stage,cts)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_tree.odb $(TOP_BUILD)/signature/clock_pins
	$(call top_stage,clock_pins)

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/signature/cts_repair
	$(call top_stage,cts_repair)

top-route: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_repair.odb $(TOP_BUILD)/signature/global_route
	$(call top_stage,global_route)

# The detailed route, then three rounds that route again the nets of
# any marker left, each in a session of its own and each run again
# while the router stops on pins without access (see the scripts).
define top_route_round
	flow/common/route_round.sh $(TOP_BUILD)/logs/route_$(1).log $(TOP_BUILD)/reports/route_drc_blocked_$(1).txt 8 \
	    env TOP_BUILD=$(TOP_BUILD) TOP_VT="$(TOP_VT)" TOP_VIEWS=$(TOP_VIEWS) THREADS=$(ROUTE_THREADS) \
	    ROUTE_ROUND=$(1) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) $(TOP_FLOW)/route.tcl
endef

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/signature/route
	rm -f $(TOP_BUILD)/reports/route_drc_blocked_*.txt
	$(call top_stage,route,$(ROUTE_THREADS),ROUTE_ROUND=0,_0)
	$(call top_route_round,1)
	$(call top_route_round,2)
	$(call top_route_round,3)

top-final: $(TOP_BUILD)/6_final.gds

# Threshold-voltage repair on the extracted routed top
$(TOP_BUILD)/5_3_swaps.txt: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/signature/eco
	$(call top_stage,eco)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_swaps.txt $(TOP_BUILD)/signature/eco_apply
	$(call top_stage,eco_apply)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/signature/finish
	$(call top_stage,finish)

# TOP_LANE_GDS= on the command line streams the top with the lane cell
# left empty, before the lane is routed.
TOP_LANE_GDS ?= $(LANE_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/stream.py $(TOP_LANE_GDS)
	set -o pipefail; $(PYTHON_EXE) $(TOP_FLOW)/stream.py $(TOP_BUILD) "$(TOP_VT)" \
	    $(TOP_VIEWS)/cdu_lane.lef "$(TOP_LANE_GDS)" 2>&1 | tee $(TOP_BUILD)/logs/stream.log
