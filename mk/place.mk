# ----------------------------------------------------------------------------
# place.mk : physical-design stages through placement
# ----------------------------------------------------------------------------

OPENROAD ?= openroad
KLAYOUT  ?= klayout
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Inputs by level
# ============================================================================
LANE_NETLIST ?= $(BUILD)/pcs_lane/synth/1_synth.v
TOP_NETLIST  ?= $(BUILD)/pcs_top/synth/1_synth.v
LANE_SDC     ?= constraints/pcs_lane_func.sdc
TOP_SDC      ?= constraints/pcs_top_func.sdc

FLOW_COMMON  := flow/common/platform.tcl flow/common/padding.tcl

# ============================================================================
# Stage rule
# ============================================================================
# A stage runs again only when the content of one of its inputs changes. Each
# stage's input list is hashed into a stamp that is rewritten only when the
# hashes differ, so a rebuilt but identical database stops the chain there.
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) environment
define place_stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "place: $(1) $(2)"
	@LEVEL=$(1) $(5) $(OPENROAD) -no_init -exit $(firstword $(3)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -E '^(floorplan|scan|place):' $(BUILD)/$(1)/$(2).log || true

$(BUILD)/$(1)/$(2).inputs: $(4) $(3) $(FLOW_COMMON) flow/$(1)/settings.tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $(4) $(3) $(FLOW_COMMON) flow/$(1)/settings.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# pcs_lane
# ============================================================================
LANE_DIR := $(BUILD)/pcs_lane
LANE_ENV := NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC)
LANE_SDC_FILES := $(LANE_SDC) $(wildcard constraints/pcs_lane_common.sdc)

$(eval $(call place_stage,pcs_lane,1_scan,flow/common/scan_replace.tcl,$(LANE_NETLIST),$(LANE_ENV)))
$(eval $(call place_stage,pcs_lane,2_floorplan,flow/pcs_lane/floorplan.tcl flow/common/queries.tcl,$(LANE_DIR)/1_scan.odb,))
$(eval $(call place_stage,pcs_lane,3_tapcell,flow/common/tapcell.tcl,$(LANE_DIR)/2_floorplan.odb,))
$(eval $(call place_stage,pcs_lane,4_pdn,flow/pcs_lane/pdn.tcl,$(LANE_DIR)/3_tapcell.odb,))
$(eval $(call place_stage,pcs_lane,5_global_place,flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/queries.tcl,$(LANE_DIR)/4_pdn.odb $(LANE_SDC_FILES),$(LANE_ENV)))
$(eval $(call place_stage,pcs_lane,6_place,flow/common/place.tcl,$(LANE_DIR)/5_global_place.odb $(LANE_SDC_FILES),$(LANE_ENV)))

# Abstract for the top, from the newest lane database
LANE_ABSTRACT := $(LANE_DIR)/abstract/pcs_lane.lef

$(LANE_ABSTRACT): $(LANE_DIR)/6_place.odb flow/pcs_lane/abstract.tcl
	@echo "place: pcs_lane abstract"
	@LEVEL=pcs_lane DATABASE=$< SDC=$(LANE_SDC) $(OPENROAD) -no_init -exit flow/pcs_lane/abstract.tcl \
	  > $(LANE_DIR)/abstract.log 2>&1 || { tail -30 $(LANE_DIR)/abstract.log; exit 1; }

# The same session writes the timing view, so an empty build folder needs
# this rule to know where the view comes from.
$(LANE_DIR)/abstract/pcs_lane.lib: $(LANE_ABSTRACT) ;

# ============================================================================
# pcs_top
# ============================================================================
TOP_DIR := $(BUILD)/pcs_top
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC)
TOP_SDC_FILES := $(TOP_SDC) $(wildcard constraints/pcs_top_common.sdc)

$(eval $(call place_stage,pcs_top,1_scan,flow/common/scan_replace.tcl,$(TOP_NETLIST) $(LANE_ABSTRACT) $(LANE_DIR)/abstract/pcs_lane.lib,$(TOP_ENV)))
$(eval $(call place_stage,pcs_top,2_floorplan,flow/pcs_top/floorplan.tcl flow/common/queries.tcl,$(TOP_DIR)/1_scan.odb,))
$(eval $(call place_stage,pcs_top,3_tapcell,flow/common/tapcell.tcl,$(TOP_DIR)/2_floorplan.odb,))
$(eval $(call place_stage,pcs_top,4_pdn,flow/pcs_top/pdn.tcl,$(TOP_DIR)/3_tapcell.odb,))
$(eval $(call place_stage,pcs_top,5_global_place,flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/queries.tcl,$(TOP_DIR)/4_pdn.odb $(TOP_SDC_FILES),$(TOP_ENV)))
$(eval $(call place_stage,pcs_top,6_place,flow/common/place.tcl,$(TOP_DIR)/5_global_place.odb $(TOP_SDC_FILES),$(TOP_ENV)))

# ============================================================================
# Pictures
# ============================================================================
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeregfile_64x64.lef

$(BUILD)/%/reports/6_place.png: $(BUILD)/%/6_place.odb flow/common/layout_image.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd def=$(BUILD)/$*/6_place.def \
	  -rd lefs="$(PICTURE_LEFS) $(wildcard $(BUILD)/pcs_lane/abstract/pcs_lane.lef)" -rd png=$@

# ============================================================================
# Entry points
# ============================================================================
.PHONY: place place-lane place-top check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-refuses \
        check-floorplan-refuses-top check-floorplan-refuses-sync
place: place-lane place-top

place-lane: $(LANE_DIR)/6_place.odb $(LANE_DIR)/reports/6_place.png
place-top: $(TOP_DIR)/6_place.odb $(TOP_DIR)/reports/6_place.png

check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE_DIR)/6_place.odb
	LEVEL=pcs_lane DATABASE=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
check-floorplan-top: $(TOP_DIR)/6_place.odb
	LEVEL=pcs_top DATABASE=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The checker must refuse a placed lane with a pin, an SRAM, a cell and a scan
# link each moved off the plan.
check-floorplan-refuses: $(LANE_DIR)/6_place.odb
	@if LEVEL=pcs_lane DATABASE=$< EDIT=tests/cases/check_floorplan_bad.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LANE_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan: broken floorplan passed"; exit 1; fi
	@for check in keep-outs pins macros scan; do \
	  grep -q "check: $$check FAIL" $(LANE_DIR)/check_floorplan_bad.log \
	    || { echo "check_floorplan: broken $$check not found"; exit 1; }; \
	done
	@echo "check_floorplan: broken floorplan refused"

# At the top, the checker must refuse the partition column's blockage cut back
# to the partitions' west edge, which leaves their halo open.
check-floorplan-refuses-top: $(TOP_DIR)/6_place.odb
	@if LEVEL=pcs_top DATABASE=$< EDIT=tests/cases/check_floorplan_top_bad.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(TOP_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan: broken top floorplan passed"; exit 1; fi
	@grep -q "^edit: column blockage" $(TOP_DIR)/check_floorplan_bad.log \
	  || { echo "check_floorplan: top edit found no column blockage"; exit 1; }
	@grep -q "check: keep-outs FAIL" $(TOP_DIR)/check_floorplan_bad.log \
	  || { echo "check_floorplan: open halo not found"; exit 1; }
	@echo "check_floorplan: open halo refused"

# The checker must also refuse a top whose chain ends on a synchronizer's first
# stage, found through its reset gate alone, since the edit renames it.
check-floorplan-refuses-sync: $(TOP_DIR)/6_place.odb
	@if LEVEL=pcs_top DATABASE=$< EDIT=tests/cases/check_floorplan_top_sync_end.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(TOP_DIR)/check_floorplan_sync_end.log 2>&1; then \
	  echo "check_floorplan: chain ending on a first stage passed"; exit 1; fi
	@grep -q "^edit: chain now ends on" $(TOP_DIR)/check_floorplan_sync_end.log \
	  || { echo "check_floorplan: sync edit did not apply"; exit 1; }
	@grep -q "ends on the first synchronizer stage moved_flop" $(TOP_DIR)/check_floorplan_sync_end.log \
	  || { echo "check_floorplan: chain end on a first stage not found"; exit 1; }
	@echo "check_floorplan: chain ending on a first stage refused"
