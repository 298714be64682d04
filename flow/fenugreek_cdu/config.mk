# ==================================================================
# config.mk  ORFS synthesis settings for the top level
# ==================================================================

export DESIGN_NAME        = fenugreek_cdu
export DESIGN_NICKNAME    = fenugreek_cdu
export PLATFORM           = asap7

export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(TOP_ROOT)/constraints/fenugreek_cdu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The lane is hardened on its own. Its RTL is read with the views of
# its macros so that it elaborates, and each u_lane instance stays a
# black box for the floorplan to place.
export CORNER             = WC
export ASAP7_USE_VT       = $(TOP_VT)
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_BLACKBOXES   = cdu_lane

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# The stock adder map and ABC's pass inside synth give slow logic at
# this period, so both are off and the last ABC pass maps for delay.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 938
