# ----------------------------------------------------------------------------
# synth.mk : synthesis of pcs_lane and pcs_top through ORFS
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
LANE_SYNTH_DIR ?= $(BUILD)/pcs_lane/synth
TOP_SYNTH_DIR  ?= $(BUILD)/pcs_top/synth

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_LANE   := $(wildcard rtl/lane/*.sv)
RTL_TOP    := $(wildcard rtl/top/*.sv)

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH_DIR)/1_synth.v
synth-top: $(TOP_SYNTH_DIR)/1_synth.v

# ORFS writes all of a level's results, logs, reports and objects into its
# synthesis folder. Its own synth target also builds an odb, which the top
# cannot have before the lane's abstract exists, so the netlist is asked for.
define orfs_synth
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(2)) \
	  RESULTS_DIR=$(abspath $(2)) \
	  LOG_DIR=$(abspath $(2))/logs \
	  REPORTS_DIR=$(abspath $(2))/reports \
	  OBJECTS_DIR=$(abspath $(2))/objects \
	  $(abspath $(2))/1_2_yosys.v
	cp $(2)/1_2_yosys.v $(2)/1_synth.v
endef

$(LANE_SYNTH_DIR)/1_synth.v: $(RTL_COMMON) $(RTL_LANE) constraints/pcs_lane_func.sdc constraints/pcs_lane_common.sdc \
                             flow/common/synth.mk flow/pcs_lane/config.mk
	$(call orfs_synth,pcs_lane,$(LANE_SYNTH_DIR))

$(TOP_SYNTH_DIR)/1_synth.v: $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP) constraints/pcs_top_func.sdc constraints/pcs_top_common.sdc \
                            flow/common/synth.mk flow/pcs_top/config.mk
	$(call orfs_synth,pcs_top,$(TOP_SYNTH_DIR))
