# ----------------------------------------------------------------------------
# config.mk : ORFS design configuration of pcs_lane
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common/synth.mk

export DESIGN_NAME   = pcs_lane
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/pcs_lane_func.sdc

# Block-lock offsets per cycle, when given on the command line
ifneq ($(LOCK_OFFSETS),)
export VERILOG_TOP_PARAMS = LOCK_OFFSETS $(LOCK_OFFSETS)
endif
