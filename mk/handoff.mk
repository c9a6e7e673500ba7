# ----------------------------------------------------------------------------
# handoff.mk : pcs_top views for chip integration, in one folder
# ----------------------------------------------------------------------------

OPENROAD  ?= openroad
STA       ?= sta
FLOW_HOME ?= /opt/orfs/flow

HANDOFF      := $(BUILD)/handoff
HANDOFF_TOP  := $(BUILD)/pcs_top
HANDOFF_LANE := $(BUILD)/pcs_lane
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SRAM_ARCS := $(HANDOFF)/pcs_top_sram_arcs.txt
HANDOFF_SDC  := constraints/pcs_top_func.sdc constraints/pcs_top_common.sdc

# The run named in the manifest and the pin order
HANDOFF_COMMIT  ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
HANDOFF_CHANGED ?= $(shell git status --porcelain --untracked-files=no 2>/dev/null | awk '{print $$2}')
HANDOFF_RUN     ?= build of commit $(HANDOFF_COMMIT)$(if $(HANDOFF_CHANGED), with local changes in $(HANDOFF_CHANGED))

# Partition and top views of each corner, with the kit's name of its parasitics
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF_ss := slow
HANDOFF_SPEF_tt := typical
HANDOFF_SPEF_ff := fast

HANDOFF_FILES := pcs_top.gds pcs_top.lef $(foreach corner,$(HANDOFF_CORNERS),pcs_top_$(corner).lib) \
                 pcs_top.v pcs_lane.v \
                 $(foreach corner,$(HANDOFF_CORNERS),pcs_top_$(corner).spef pcs_lane_$(corner).spef) \
                 pcs_top_func.sdc pcs_top_shift.sdc pcs_top_sram_arcs.txt \
                 pin_order.rst pin_order.csv rules.rst integration.rst

# ============================================================================
# Commands, as the manifest gives them
# ============================================================================
HANDOFF_VIEWS_TOP  = make views-top: LEVEL=pcs_top CORNER=$(1) SDC=constraints/pcs_top_func.sdc \
                     LANE_LIB=$(HANDOFF_LANE)/views/pcs_lane_$(1).lib openroad -no_init -exit flow/pcs_top/views.tcl
HANDOFF_VIEWS_LANE = make views-lane: LEVEL=pcs_lane CORNER=$(1) SDC=constraints/pcs_lane_func.sdc \
                     openroad -no_init -exit flow/pcs_lane/views.tcl

made.pcs_top.gds        = make gds-top: klayout -zz -r flow/common/gds.py, DEF $(HANDOFF_TOP)/final.def with \
                          $(HANDOFF_LANE)/final.gds and the kit's cell GDS; copy of $(HANDOFF_TOP)/final.gds
made.pcs_top.lef        = $(call HANDOFF_VIEWS_TOP,tt): write_abstract_lef pins, obstructions by views.tcl
made.pcs_top.v          = $(call HANDOFF_VIEWS_TOP,tt): write_verilog
made.pcs_lane.v         = make route-lane: flow/common/finish.tcl write_verilog; copy of $(HANDOFF_LANE)/final.v
made.pcs_top_func.sdc   = $(call HANDOFF_VIEWS_TOP,tt): write_sdc
made.pcs_top_shift.sdc  = make handoff: SDC=constraints/pcs_top_shift.sdc LANE_LIB=$(HANDOFF_LANE)/views/pcs_lane_tt.lib \
                          openroad -no_init -exit flow/pcs_top/handoff_sdc.tcl
made.pcs_top_sram_arcs.txt = make handoff: TOP_NETLIST=$(HANDOFF_TOP)/final.v LANE_NETLIST=$(HANDOFF_LANE)/final.v \
                          SDC=constraints/pcs_top_func.sdc sta -no_splash -exit scripts/sram_arcs.tcl
made.pin_order.rst      = make handoff: openroad -python -no_init -exit scripts/pin_order.py --database $(HANDOFF_TOP)/final.odb
made.pin_order.csv      = $(made.pin_order.rst)
made.rules.rst          = copy of doc/rules.rst, whose figures name their own run
made.integration.rst    = copy of doc/integration.rst, whose figures name their own run
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval made.pcs_top_$(corner).lib = $$(call HANDOFF_VIEWS_TOP,$(corner)): write_timing_model; then python3 \
    scripts/handoff_liberty.py --lib $(HANDOFF_TOP)/views/pcs_top_$(corner).lib --lef pcs_top.lef --sram-arcs pcs_top_sram_arcs.txt \
    --latency $(HANDOFF_TOP)/views/pcs_top_$(corner)_latency.rpt)\
  $(eval made.pcs_top_$(corner).spef = $$(call HANDOFF_VIEWS_TOP,$(corner)): copy of the SPEF it read, \
    $(HANDOFF_TOP)/parasitics/slow.spef from flow/pcs_top/finish.tcl extract_parasitics)\
  $(eval made.pcs_lane_$(corner).spef = $$(call HANDOFF_VIEWS_LANE,$(corner)): extract_parasitics, \
    $(HANDOFF_LANE)/parasitics/$(HANDOFF_SPEF_$(corner)).spef))

# ============================================================================
# Layout and abstract
# ============================================================================
$(HANDOFF)/pcs_top.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The typical session of views-top writes the abstract, netlist and constraints.
$(HANDOFF)/pcs_top.lef $(HANDOFF)/pcs_top.v $(HANDOFF)/pcs_top_func.sdc: $(HANDOFF)/%: $(HANDOFF_TOP)/views/pcs_top_tt.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/views/$* $@

$(HANDOFF)/pcs_lane.v: $(HANDOFF_LANE)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE)/final.v $@

# ============================================================================
# Timing views and parasitics
# ============================================================================
$(HANDOFF_SRAM_ARCS): $(HANDOFF_TOP)/final.odb $(HANDOFF_LANE)/final.odb scripts/sram_arcs.tcl $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(HANDOFF_TOP)/final.v LANE_NETLIST=$(HANDOFF_LANE)/final.v \
	  SDC=constraints/pcs_top_func.sdc OUTPUT=$@ $(STA) -no_splash -exit scripts/sram_arcs.tcl \
	  > $(HANDOFF_LOGS)/sram_arcs.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sram_arcs.log; rm -f $@; exit 1; }
	@grep -E '^(PASS|FAIL|sram_arcs:)' $(HANDOFF_LOGS)/sram_arcs.log

$(HANDOFF)/pcs_top_%.lib: $(HANDOFF_TOP)/views/pcs_top_%.lib $(HANDOFF)/pcs_top.lef $(HANDOFF_SRAM_ARCS) scripts/handoff_liberty.py
	@$(PYTHON) scripts/handoff_liberty.py --lib $< --lef $(HANDOFF)/pcs_top.lef --sram-arcs $(HANDOFF_SRAM_ARCS) \
	  --latency $(HANDOFF_TOP)/views/pcs_top_$*_latency.rpt --out $@

$(HANDOFF)/pcs_top_%.spef: $(HANDOFF_TOP)/views/pcs_top_%.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/views/pcs_top_$*.spef $@

define handoff_lane_spef
$(HANDOFF)/pcs_lane_$(1).spef: $(HANDOFF_LANE)/views/pcs_lane_$(1).lib
	@mkdir -p $$(@D)
	cp $(HANDOFF_LANE)/parasitics/$(HANDOFF_SPEF_$(1)).spef $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lane_spef,$(corner))))

# ============================================================================
# Constraints of the shift mode
# ============================================================================
$(HANDOFF)/pcs_top_shift.sdc: $(HANDOFF_TOP)/final.odb flow/pcs_top/handoff_sdc.tcl $(HANDOFF_LANE)/views/pcs_lane_tt.lib \
                              constraints/pcs_top_shift.sdc $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@LEVEL=pcs_top FLOW_HOME=$(FLOW_HOME) SDC=constraints/pcs_top_shift.sdc LANE_LIB=$(HANDOFF_LANE)/views/pcs_lane_tt.lib \
	  OUTPUT=$@ $(OPENROAD) -no_init -exit flow/pcs_top/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_shift.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_shift.log; rm -f $@; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/sdc_shift.log

# ============================================================================
# Pin order and documents
# ============================================================================
PIN_ORDER = $(OPENROAD) -python -no_init -exit scripts/pin_order.py --database $(HANDOFF_TOP)/final.odb \
            --source "\`\`$(HANDOFF_TOP)/final.odb\`\`, $(HANDOFF_RUN)"

$(HANDOFF)/pin_order.rst $(HANDOFF)/pin_order.csv &: $(HANDOFF_TOP)/final.odb scripts/pin_order.py
	@mkdir -p $(@D)
	@set -o pipefail; $(PIN_ORDER) --rst $(HANDOFF)/pin_order.rst --csv $(HANDOFF)/pin_order.csv 2>&1 | grep '^pin_order:'

$(HANDOFF)/rules.rst $(HANDOFF)/integration.rst: $(HANDOFF)/%: doc/%
	@mkdir -p $(@D)
	cp $< $@

# The committed pin order, from the routed database as it stands, which this
# target never rebuilds
.PHONY: pin-order
pin-order:
	@test -f $(HANDOFF_TOP)/final.odb || { echo "pin-order: no $(HANDOFF_TOP)/final.odb"; exit 1; }
	@set -o pipefail; $(PIN_ORDER) --rst doc/pin_order.rst --csv doc/pin_order.csv 2>&1 | grep '^pin_order:'

# ============================================================================
# Manifest
# ============================================================================
# The logs of the folder's own sessions stay in logs/, outside the list.
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --source $(HANDOFF_TOP)/final.odb --source $(HANDOFF_LANE)/final.odb \
	  $(foreach file,$(HANDOFF_FILES),--entry "$(file)=$(made.$(file))")

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
