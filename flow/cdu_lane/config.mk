# ==================================================================
# config.mk  ORFS synthesis settings for the lane partition
# ==================================================================

export DESIGN_NAME        = cdu_lane
export DESIGN_NICKNAME    = cdu_lane
export PLATFORM           = asap7

export VERILOG_FILES      = $(LANE_RTL)
export SDC_FILE           = $(LANE_ROOT)/constraints/cdu_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

export CORNER             = WC
export ASAP7_USE_VT       = $(LANE_VT)
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# The stock adder map and ABC's own pass inside synth gave slow
# multipliers at this size, so both are off and the final ABC pass
# maps for delay at the clock period.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 938
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
