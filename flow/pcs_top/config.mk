# ----------------------------------------------------------------------------
# config.mk : ORFS design configuration of pcs_top
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common/synth.mk

export DESIGN_NAME   = pcs_top
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/pcs_top_func.sdc

# Lane partition as a black box, hardened on its own
export SYNTH_BLACKBOXES       = pcs_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/synth_blackbox.tcl
