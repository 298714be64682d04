# ==================================================================
# cdu_lane.mk  Lane partition flow targets
# ==================================================================

LANE_BUILD       := $(BUILD)/cdu_lane
LANE_FLOW        := flow/cdu_lane
LANE_RTL         ?= $(addprefix rtl/,cdu_lane.sv cdu_query_result.sv cdu_walk.sv cdu_entry_cache.sv cdu_pair_stack.sv \
                    cdu_tri_tester.sv cdu_mul_pool.sv cdu_transform.sv cdu_tri_round.sv cdu_sram_64x256.sv \
                    cdu_sram_256x32.sv cdu_clock_gate.sv)
LANE_VT          ?= LVT RVT SLVT
LANE_WIDTH       ?=
LANE_MULTIPLIERS ?=
LANE_SDC         := constraints/cdu_lane_func.sdc constraints/cdu_lane_shift.sdc \
                    constraints/cdu_lane_common.sdc
LANE_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LANE_ORFS        := $(LANE_BUILD)/orfs
LANE_NETLIST     := $(LANE_ORFS)/results/asap7/cdu_lane/base/1_2_yosys.v
LANE_VIEWS       := $(LANE_BUILD)/views

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-ci \
        lane-abstract

lane: lane-final lane-views

# ------------------------------------------------------------------
# Settings and signatures
# ------------------------------------------------------------------

# Make variables that change results are kept in a file, so that
# their signature moves with them.
$(LANE_BUILD)/settings: FORCE
	@mkdir -p $(@D)/logs
	@printf '%s\n' "LANE_VT=$(LANE_VT)" "LANE_WIDTH=$(LANE_WIDTH)" "LANE_RTL=$(LANE_RTL)" \
	    "LANE_MULTIPLIERS=$(LANE_MULTIPLIERS)" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LANE_COMMON          := flow/common/asap7.tcl $(LANE_FLOW)/setup.tcl $(LANE_SDC) $(LANE_BUILD)/settings
LANE_INPUTS_synth    := $(LANE_RTL) $(LANE_FLOW)/config.mk $(LANE_BUILD)/settings
LANE_INPUTS_global   := $(LANE_FLOW)/global_place.tcl $(LANE_FLOW)/port_fences.tcl $(LANE_FLOW)/scan_chains.tcl \
                        $(LANE_FLOW)/scan_enable.tcl $(LANE_COMMON)
LANE_INPUTS_global_route := $(LANE_FLOW)/global_route.tcl $(LANE_FLOW)/port_buffers.tcl $(LANE_COMMON)
LANE_INPUTS_detail_route := $(LANE_FLOW)/detail_route.tcl flow/common/route_markers.tcl flow/common/route_round.sh \
                            $(LANE_COMMON)

$(LANE_BUILD)/signature/%: $(LANE_BUILD)/settings FORCE
	@$(SIGNATURE) $@ $(or $(LANE_INPUTS_$*),$(LANE_FLOW)/$*.tcl $(LANE_COMMON))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/signature/synth
	set -o pipefail; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(abspath $(LANE_ORFS)) \
	    LANE_ROOT=$(CURDIR) LANE_RTL="$(abspath $(LANE_RTL))" LANE_VT="$(LANE_VT)" \
	    $(if $(LANE_MULTIPLIERS),VERILOG_TOP_PARAMS="MULTIPLIERS $(LANE_MULTIPLIERS)") \
	    DONT_USE_CELLS="$(LANE_DONT_USE)" NUM_CORES=$(THREADS) \
	    clean_synth $(abspath $(LANE_NETLIST)) 2>&1 | tee $(LANE_BUILD)/logs/synth.log
	cp $(LANE_NETLIST) $@
	grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' \
	    $(LANE_ORFS)/reports/asap7/cdu_lane/base/synth_stat.txt | tail -2

# ------------------------------------------------------------------
# Stages in openroad
# ------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own,
# on THREADS threads or on the count given as the fourth argument.
define lane_stage
	@mkdir -p $(LANE_BUILD)/logs
	set -o pipefail; LANE_BUILD=$(LANE_BUILD) LANE_VT="$(LANE_VT)" LANE_WIDTH="$(LANE_WIDTH)" \
	    THREADS=$(or $(4),$(THREADS)) $(2) openroad -exit -no_init -no_splash -threads $(or $(4),$(THREADS)) \
	    $(LANE_FLOW)/$(1).tcl 2>&1 | tee $(LANE_BUILD)/logs/$(1)$(3).log
endef

lane-floorplan: $(LANE_BUILD)/2_4_pdn.odb

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/1_synth.v $(LANE_BUILD)/signature/floorplan
	$(call lane_stage,floorplan)

$(LANE_BUILD)/2_2_pins.odb: $(LANE_BUILD)/2_1_floorplan.odb $(LANE_BUILD)/signature/pins
	$(call lane_stage,pins)

$(LANE_BUILD)/2_3_macros.odb: $(LANE_BUILD)/2_2_pins.odb $(LANE_BUILD)/signature/macros
	$(call lane_stage,macros)

$(LANE_BUILD)/2_4_pdn.odb: $(LANE_BUILD)/2_3_macros.odb $(LANE_BUILD)/signature/pdn
	$(call lane_stage,pdn)

$(LANE_BUILD)/2_5_scan.odb: $(LANE_BUILD)/2_4_pdn.odb $(LANE_BUILD)/signature/scan_swap
	$(call lane_stage,scan_swap)

$(LANE_BUILD)/3_1_global.odb: $(LANE_BUILD)/2_5_scan.odb $(LANE_BUILD)/signature/global
	$(call lane_stage,global_place)

lane-place: $(LANE_BUILD)/3_2_detail.odb

$(LANE_BUILD)/3_2_detail.odb: $(LANE_BUILD)/3_1_global.odb $(LANE_BUILD)/signature/detail_place
	$(call lane_stage,detail_place)

lane-cts: $(LANE_BUILD)/4_cts.odb

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/3_2_detail.odb $(LANE_BUILD)/signature/cts
	$(call lane_stage,cts)

lane-route: $(LANE_BUILD)/5_2_route.odb

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/4_cts.odb $(LANE_BUILD)/signature/global_route
	$(call lane_stage,global_route)

# A session of its own routes the repaired lane anew (see the script).
$(LANE_BUILD)/5_1_reroute.odb: $(LANE_BUILD)/5_1_grt.odb $(LANE_BUILD)/signature/global_reroute
	$(call lane_stage,global_reroute)

# The detailed route, then three rounds that route again the nets of
# any marker left, each in a session of its own and each run again
# while the router stops on pins without access (see the scripts).
define lane_route_round
	flow/common/route_round.sh $(LANE_BUILD)/logs/detail_route_$(1).log \
	    $(LANE_BUILD)/reports/5_2_route_drc_blocked_$(1).txt 8 \
	    env LANE_BUILD=$(LANE_BUILD) LANE_VT="$(LANE_VT)" LANE_WIDTH="$(LANE_WIDTH)" THREADS=$(ROUTE_THREADS) \
	    ROUTE_ROUND=$(1) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) $(LANE_FLOW)/detail_route.tcl
endef

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_1_reroute.odb $(LANE_BUILD)/signature/detail_route
	rm -f $(LANE_BUILD)/reports/5_2_route_drc_blocked_*.txt
	$(call lane_stage,detail_route,ROUTE_ROUND=0,_0,$(ROUTE_THREADS))
	$(call lane_route_round,1)
	$(call lane_route_round,2)
	$(call lane_route_round,3)

lane-final: $(LANE_BUILD)/6_final.gds

# The last misses after routing are repaired on the routed database, by
# threshold voltage. The repair's session writes its swaps, and a
# session without the global router applies them.
$(LANE_BUILD)/5_3_swaps.txt: $(LANE_BUILD)/5_2_route.odb $(LANE_BUILD)/signature/eco
	$(call lane_stage,eco)

$(LANE_BUILD)/5_4_eco.odb: $(LANE_BUILD)/5_2_route.odb $(LANE_BUILD)/5_3_swaps.txt $(LANE_BUILD)/signature/eco_apply
	$(call lane_stage,eco_apply)

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_4_eco.odb $(LANE_BUILD)/signature/finish
	$(call lane_stage,finish)

# The platform ships no layout for the fakeram models, so their cells
# stay empty in the stream.
LANE_KIT := $(FLOW_HOME)/platforms/asap7

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(LANE_KIT)/KLayout/asap7.lyt --output $(LANE_BUILD)/klayout.lyt \
	    --lef-files $(LANE_KIT)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(LANE_VT),$(LANE_KIT)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
	    $(LANE_KIT)/lef/fakeram7_64x256.lef $(LANE_KIT)/lef/fakeram7_256x32.lef \
	    --reference-dir $(abspath $(LANE_BUILD))
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=cdu_lane \
	    -rd in_def=$(LANE_BUILD)/6_final.def \
	    -rd in_files="$(foreach vt,$(LANE_VT),$(LANE_KIT)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_BUILD)/logs/stream.log

# ------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------

# Abstract and netlist in one session, then one session a corner,
# because a session with several corners gives every Liberty view the
# slow clock to output.
lane-views: $(LANE_VIEWS)/cdu_lane.lef $(LANE_VIEWS)/cdu_lane_ss.lib \
            $(LANE_VIEWS)/cdu_lane_tt.lib $(LANE_VIEWS)/cdu_lane_ff.lib

$(LANE_VIEWS)/cdu_lane.lef: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/signature/views
	$(call lane_stage,views)

$(LANE_VIEWS)/cdu_lane_%.lib: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/signature/liberty
	$(call lane_stage,liberty,LANE_CORNER=$*,_$*)

# Views of the placed lane, for the top's trial placement before the
# lane is routed (make top-place TOP_VIEWS=build/cdu_lane/abstract).
LANE_ABSTRACT := $(LANE_BUILD)/abstract

lane-abstract: $(LANE_ABSTRACT)/cdu_lane_ss.lib $(LANE_ABSTRACT)/cdu_lane_tt.lib \
               $(LANE_ABSTRACT)/cdu_lane_ff.lib

$(LANE_ABSTRACT)/cdu_lane.lef: $(LANE_ABSTRACT)/cdu_lane_ss.lib

$(LANE_ABSTRACT)/cdu_lane_%.lib: $(LANE_BUILD)/3_2_detail.odb $(LANE_BUILD)/signature/abstract
	$(call lane_stage,abstract,LANE_CORNER=$*,_$*)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

lane-ci: $(LANE_BUILD)/3_1_global.odb
	$(call lane_stage,check_placed,LANE_MODE=func,_func)
	$(call lane_stage,check_placed,LANE_MODE=shift,_shift)
