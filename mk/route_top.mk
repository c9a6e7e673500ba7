# ----------------------------------------------------------------------------
# route_top.mk : pcs_top clock tree, routing and GDS
# ----------------------------------------------------------------------------

OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_HOME   ?= /opt/orfs/flow
TOP_THREADS ?= 8

# ============================================================================
# Partition views
# ============================================================================
# The routed lane's views are used once they exist. Until then both corners
# read the placed lane's abstract, a slow-corner estimate, and every figure
# of the top rests on it.
LANE_VIEW_DIR     := $(BUILD)/pcs_lane/views
LANE_ABSTRACT_LIB := $(BUILD)/pcs_lane/abstract/pcs_lane.lib
TOP_LANE_SLOW_LIB ?= $(firstword $(wildcard $(LANE_VIEW_DIR)/pcs_lane_ss.lib) $(LANE_ABSTRACT_LIB))
TOP_LANE_FAST_LIB ?= $(firstword $(wildcard $(LANE_VIEW_DIR)/pcs_lane_ff.lib) $(LANE_ABSTRACT_LIB))
TOP_LANE_GDS      ?= $(wildcard $(BUILD)/pcs_lane/final.gds)

TOP_SHIFT_SDC   := constraints/pcs_top_shift.sdc
TOP_ROUTE_SDC   := $(TOP_SDC_FILES) $(TOP_SHIFT_SDC)
TOP_ROUTE_ENV   := SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
                   LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) LANE_FAST_LIB=$(TOP_LANE_FAST_LIB)
TOP_ROUTE_COMMON := flow/pcs_top/settings.tcl flow/pcs_top/corners.tcl flow/common/backend.tcl \
                    flow/common/queries.tcl flow/common/padding.tcl \
                    $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

# ============================================================================
# Stage rule
# ============================================================================
# As for placement, a stage runs again only when the content of one of its
# inputs changes, the lane's views included.
# $(1) stage, $(2) script and its own sources, $(3) inputs, $(4) environment
define top_stage
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).inputs
	@echo "route: pcs_top $(1)"
	@LEVEL=pcs_top THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) $(TOP_ROUTE_ENV) $(4) \
	  $(OPENROAD) -no_init -exit $(firstword $(2)) > $(TOP_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_DIR)/$(1).log; exit 1; }
	@grep -E '^(views|cts|grt|route|finish):' $(TOP_DIR)/$(1).log || true

$(TOP_DIR)/$(1).inputs: $(3) $(2) $(TOP_ROUTE_COMMON) FORCE
	@mkdir -p $$(@D)/reports
	@sha256sum $(3) $(2) $(TOP_ROUTE_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stage,7_cts,flow/pcs_top/cts.tcl,$(TOP_DIR)/6_place.odb $(TOP_ROUTE_SDC)))
$(eval $(call top_stage,8_global_route,flow/pcs_top/global_route.tcl flow/pcs_top/trunk.tcl,$(TOP_DIR)/7_cts.odb $(TOP_ROUTE_SDC)))
$(eval $(call top_stage,9_detail_route,flow/pcs_top/detail_route.tcl flow/pcs_top/trunk.tcl,$(TOP_DIR)/8_global_route.odb $(TOP_ROUTE_SDC)))
# The lane's trunk ECO on the top's trunk layers, in two rounds. Each round
# reroutes only the trunk nets that still run low, checks the result with a
# full pass, and routes the nets of any violations left afresh. The second
# round also clears the other nets beside the low segments, on the trunk
# layers, and the clean-up routes them again.
TOP_TRUNK_ROUTE := flow/common/trunk_route.tcl flow/pcs_top/trunk.tcl
TOP_TRUNK_CHECK := flow/common/trunk_check.tcl
$(eval $(call top_stage,9_1_trunk_route,$(TOP_TRUNK_ROUTE),$(TOP_DIR)/9_detail_route.odb $(TOP_ROUTE_SDC),TRUNK_REPAIR=1 INPUT_DB=$(TOP_DIR)/9_detail_route.odb OUTPUT_DB=$(TOP_DIR)/9_1_trunk_route.odb))
$(eval $(call top_stage,9_2_trunk_check,$(TOP_TRUNK_CHECK),$(TOP_DIR)/9_1_trunk_route.odb $(TOP_ROUTE_SDC),INPUT_DB=$(TOP_DIR)/9_1_trunk_route.odb OUTPUT_DB=$(TOP_DIR)/9_2_trunk_check.odb))
$(eval $(call top_stage,9_3_trunk_clean,$(TOP_TRUNK_CHECK),$(TOP_DIR)/9_2_trunk_check.odb $(TOP_ROUTE_SDC),CLEAN_REPORT=$(TOP_DIR)/reports/9_2_trunk_check_drc.rpt INPUT_DB=$(TOP_DIR)/9_2_trunk_check.odb OUTPUT_DB=$(TOP_DIR)/9_3_trunk_clean.odb))
$(eval $(call top_stage,9_4_trunk_route,$(TOP_TRUNK_ROUTE),$(TOP_DIR)/9_3_trunk_clean.odb $(TOP_ROUTE_SDC),TRUNK_REPAIR=1 TRUNK_CLEAR=1 INPUT_DB=$(TOP_DIR)/9_3_trunk_clean.odb OUTPUT_DB=$(TOP_DIR)/9_4_trunk_route.odb))
$(eval $(call top_stage,9_5_trunk_check,$(TOP_TRUNK_CHECK),$(TOP_DIR)/9_4_trunk_route.odb $(TOP_ROUTE_SDC),INPUT_DB=$(TOP_DIR)/9_4_trunk_route.odb OUTPUT_DB=$(TOP_DIR)/9_5_trunk_check.odb))
$(eval $(call top_stage,9_6_trunk_clean,$(TOP_TRUNK_CHECK),$(TOP_DIR)/9_5_trunk_check.odb $(TOP_ROUTE_SDC),CLEAN_REPORT=$(TOP_DIR)/reports/9_5_trunk_check_drc.rpt INPUT_DB=$(TOP_DIR)/9_5_trunk_check.odb OUTPUT_DB=$(TOP_DIR)/9_6_trunk_clean.odb))
$(eval $(call top_stage,final,flow/pcs_top/finish.tcl,$(TOP_DIR)/9_6_trunk_clean.odb $(TOP_ROUTE_SDC)))

# ============================================================================
# GDS
# ============================================================================
# The partitions take the lane's own GDS once it exists, and stay empty cells
# until then, as the SRAM model does.
TOP_GDS_LEFS        := $(GDS_LEFS) $(BUILD)/pcs_lane/abstract/pcs_lane.lef
TOP_GDS_CELLS       := $(GDS_CELLS) $(TOP_LANE_GDS)
TOP_GDS_ALLOW_EMPTY := $(GDS_ALLOW_EMPTY)$(if $(TOP_LANE_GDS),,|pcs_lane)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb flow/common/gds.py $(TOP_LANE_GDS)
	@echo "route: pcs_top GDS"
	@$(KLAYOUT) -zz -r flow/common/gds.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd layout_def=$(TOP_DIR)/final.def -rd top=pcs_top -rd gds="$(TOP_GDS_CELLS)" \
	  -rd allow_empty="$(TOP_GDS_ALLOW_EMPTY)" -rd out=$@ > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(TOP_DIR)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================
# One session a corner, each with the partition's view of that corner.
TOP_VIEWS      := $(TOP_DIR)/views
TOP_VIEW_FILES := $(foreach corner,ss tt ff,$(TOP_VIEWS)/pcs_top_$(corner).lib)

$(TOP_VIEWS)/pcs_top_%.lib: $(TOP_DIR)/final.odb flow/pcs_top/views.tcl $(TOP_SDC_FILES) $(LANE_VIEW_DIR)/pcs_lane_%.lib
	@mkdir -p $(@D)
	@echo "route: pcs_top views $*"
	@LEVEL=pcs_top CORNER=$* THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) \
	  LANE_LIB=$(LANE_VIEW_DIR)/pcs_lane_$*.lib \
	  $(OPENROAD) -no_init -exit flow/pcs_top/views.tcl > $(TOP_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/views_$*.log; exit 1; }
	@grep '^views:' $(TOP_DIR)/views_$*.log || true

# ============================================================================
# Entry points
# ============================================================================
.PHONY: route-top gds-top views-top
route-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
views-top: $(TOP_VIEW_FILES) $(TOP_DIR)/final.gds
