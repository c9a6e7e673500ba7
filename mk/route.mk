# ----------------------------------------------------------------------------
# route.mk : clock tree, routing, GDS and hand-off views
# ----------------------------------------------------------------------------

OPENROAD      ?= openroad
KLAYOUT       ?= klayout
FLOW_HOME     ?= /opt/orfs/flow
ROUTE_THREADS ?= 8

BACKEND_COMMON := flow/common/backend.tcl flow/common/queries.tcl flow/common/padding.tcl

# ============================================================================
# Stage rule
# ============================================================================
# As for placement, a stage runs again only when the content of one of its
# inputs changes.
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) environment
define route_stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "route: $(1) $(2)"
	@LEVEL=$(1) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) $(OPENROAD) -no_init -exit $(firstword $(3)) \
	  > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -E '^(cts|grt|route|finish):' $(BUILD)/$(1)/$(2).log || true

$(BUILD)/$(1)/$(2).inputs: $(4) $(3) $(BACKEND_COMMON) flow/$(1)/settings.tcl FORCE
	@mkdir -p $$(@D)/reports
	@sha256sum $(4) $(3) $(BACKEND_COMMON) flow/$(1)/settings.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# pcs_lane
# ============================================================================
LANE_ROUTE_ENV   := SDC=$(LANE_SDC)
LANE_ROUTE_SDC   := $(LANE_SDC_FILES)

$(eval $(call route_stage,pcs_lane,7_cts,flow/common/cts.tcl,$(LANE_DIR)/6_place.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV)))
$(eval $(call route_stage,pcs_lane,8_global_route,flow/common/global_route.tcl,$(LANE_DIR)/7_cts.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV)))
$(eval $(call route_stage,pcs_lane,9_detail_route,flow/common/detail_route.tcl,$(LANE_DIR)/8_global_route.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV)))
# The clock trunk is routed again as an ECO, in two passes of a route and a
# check, each in its own session, since the router keeps its obstructions for
# the rest of a session.
$(eval $(call route_stage,pcs_lane,9_1_trunk_route,flow/common/trunk_route.tcl,$(LANE_DIR)/9_detail_route.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV) INPUT_DB=$(LANE_DIR)/9_detail_route.odb OUTPUT_DB=$(LANE_DIR)/9_1_trunk_route.odb))
$(eval $(call route_stage,pcs_lane,9_2_trunk_check,flow/common/trunk_check.tcl,$(LANE_DIR)/9_1_trunk_route.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV) INPUT_DB=$(LANE_DIR)/9_1_trunk_route.odb OUTPUT_DB=$(LANE_DIR)/9_2_trunk_check.odb))
$(eval $(call route_stage,pcs_lane,9_3_trunk_repair,flow/common/trunk_route.tcl,$(LANE_DIR)/9_2_trunk_check.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV) TRUNK_REPAIR=1 INPUT_DB=$(LANE_DIR)/9_2_trunk_check.odb OUTPUT_DB=$(LANE_DIR)/9_3_trunk_repair.odb))
$(eval $(call route_stage,pcs_lane,9_4_trunk_check,flow/common/trunk_check.tcl,$(LANE_DIR)/9_3_trunk_repair.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV) INPUT_DB=$(LANE_DIR)/9_3_trunk_repair.odb OUTPUT_DB=$(LANE_DIR)/9_4_trunk_check.odb))
$(eval $(call route_stage,pcs_lane,final,flow/common/finish.tcl,$(LANE_DIR)/9_4_trunk_check.odb $(LANE_ROUTE_SDC),$(LANE_ROUTE_ENV)))

# ============================================================================
# GDS
# ============================================================================
# The SRAM model has no layout in the kit, so its cell may stay empty.
GDS_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_LEF)/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/common/gds.py
	@echo "route: pcs_lane GDS"
	@$(KLAYOUT) -zz -r flow/common/gds.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd layout_def=$(LANE_DIR)/final.def -rd top=pcs_lane -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ > $(LANE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(LANE_DIR)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================
# One session a corner: with several corners loaded, the fast view would take
# the slow clock-to-output.
LANE_VIEWS := $(LANE_DIR)/views
LANE_VIEW_FILES := $(foreach corner,ss tt ff,$(LANE_VIEWS)/pcs_lane_$(corner).lib)

$(LANE_VIEWS)/pcs_lane_%.lib: $(LANE_DIR)/final.odb flow/pcs_lane/views.tcl $(LANE_SDC_FILES)
	@mkdir -p $(@D) $(LANE_DIR)/parasitics
	@echo "route: pcs_lane views $*"
	@LEVEL=pcs_lane CORNER=$* THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(LANE_SDC) \
	  $(OPENROAD) -no_init -exit flow/pcs_lane/views.tcl > $(LANE_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/views_$*.log; exit 1; }
	@grep '^views:' $(LANE_DIR)/views_$*.log || true

# ============================================================================
# Entry points
# ============================================================================
.PHONY: route-lane gds-lane views-lane
route-lane: $(LANE_DIR)/final.odb
gds-lane: $(LANE_DIR)/final.gds
views-lane: $(LANE_VIEW_FILES) $(LANE_DIR)/final.gds

# ============================================================================
# Pictures of the routed levels
# ============================================================================
$(BUILD)/%/reports/final.png: $(BUILD)/%/final.odb flow/common/layout_image.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd def=$(BUILD)/$*/final.def \
	  -rd lefs="$(PICTURE_LEFS) $(wildcard $(BUILD)/pcs_lane/views/pcs_lane.lef)" -rd png=$@

.PHONY: pictures
pictures: $(LANE_DIR)/reports/final.png $(TOP_DIR)/reports/final.png
