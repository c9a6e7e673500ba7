# ----------------------------------------------------------------------------
# top_eco.mk : release 1.1, LOCK_LOST as a functional ECO on the routed top
# ----------------------------------------------------------------------------

ECO_NAME    := lock_lost
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_DIR)/src

# ============================================================================
# Patched sources
# ============================================================================
# The release 1.0 sources are copied and patched in the build folder, so the
# committed RTL, bench and scripts stay those of release 1.0.
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv constraints/*.sdc flow/common/* flow/pcs_top/*))

$(ECO_SOURCE)/stamp: mk/top_eco.mk $(ECO_SOURCE_FILES) $(ECO_PATCHES)/rtl.patch $(wildcard $(ECO_PATCHES)/bench.patch)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCHES)/rtl.patch
	$(if $(wildcard $(ECO_PATCHES)/bench.patch),patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCHES)/bench.patch)
	@ln -sfn ../layout $(ECO_SOURCE)/build
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/stamp

# ============================================================================
# Synthesis of the patched top
# ============================================================================
# The same settings as release 1.0, read from the patched copy, whose
# PROJECT_DIR is the copy's root.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/1_synth.v: $(ECO_SOURCE)/stamp
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(ECO_SOURCE))/flow/pcs_top/config.mk \
	  WORK_HOME=$(abspath $(ECO_SYNTH_DIR)) \
	  RESULTS_DIR=$(abspath $(ECO_SYNTH_DIR)) \
	  LOG_DIR=$(abspath $(ECO_SYNTH_DIR))/logs \
	  REPORTS_DIR=$(abspath $(ECO_SYNTH_DIR))/reports \
	  OBJECTS_DIR=$(abspath $(ECO_SYNTH_DIR))/objects \
	  $(abspath $(ECO_SYNTH_DIR))/1_2_yosys.v
	cp $(ECO_SYNTH_DIR)/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/1_synth.v

# ============================================================================
# Netlist difference
# ============================================================================
# Modules whose RTL the patch leaves alone are taken from the release 1.0
# netlist, and the rest from the patched synthesis. The result is the ECO's
# synthesized netlist, which equivalence is checked against.
ECO_START_SYNTH := $(BUILD)/pcs_top/synth/1_synth.v
ECO_START_DB    := $(BUILD)/pcs_top/final.odb
ECO_START_SPEF  := $(BUILD)/pcs_top/parasitics/slow.spef
ECO_NETLIST     := $(ECO_DIR)/patched.v
ECO_CHANGED     := $(shell sed -n 's|^+++ b/rtl/[a-z]*/\([a-z_0-9]*\)\.sv.*|\1|p' $(ECO_PATCHES)/rtl.patch | paste -sd,)
ECO_LANE_LEF    := $(BUILD)/pcs_lane/abstract/pcs_lane.lef

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/1_synth.v $(ECO_START_SYNTH) scripts/eco_merge.py
	$(PYTHON) scripts/eco_merge.py --start $(ECO_START_SYNTH) --patched $(ECO_SYNTH_DIR)/1_synth.v \
	  --changed $(ECO_CHANGED) --output $@

$(ECO_DIR)/start.dump: $(ECO_START_SYNTH) flow/eco/dump_netlist.tcl $(ECO_LANE_LEF)
	@LANE_LEF=$(ECO_LANE_LEF) NETLIST=$< OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit flow/eco/dump_netlist.tcl > $(ECO_DIR)/start_dump.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/start_dump.log; exit 1; }

$(ECO_DIR)/patched.dump: $(ECO_NETLIST) flow/eco/dump_netlist.tcl $(ECO_LANE_LEF)
	@LANE_LEF=$(ECO_LANE_LEF) NETLIST=$< OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit flow/eco/dump_netlist.tcl > $(ECO_DIR)/patched_dump.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patched_dump.log; exit 1; }

# The equivalence proofs read the cells' functions from the slow Liberty.
ECO_LIBERTY := $(foreach family,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT RVT,$(ECO_DIR)/liberty/$(family)_$(vt).lib))

$(ECO_DIR)/liberty/%.lib:
	@mkdir -p $(@D)
	@family=$$(echo $* | cut -d_ -f1); vt=$$(echo $* | cut -d_ -f2); \
	  zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${family}_$${vt}_SS_nldm_2*.lib.gz > $@

$(ECO_DIR)/changes.tcl: $(ECO_DIR)/start.dump $(ECO_DIR)/patched.dump scripts/eco_diff.py $(ECO_LIBERTY)
	$(PYTHON) scripts/eco_diff.py --start $(ECO_DIR)/start.dump --patched $(ECO_DIR)/patched.dump \
	  --liberty $(ECO_LIBERTY) --work $(ECO_DIR)/proof --output $@

# ============================================================================
# Layout
# ============================================================================
# The ECO's layout folder stands beside the patched sources as their build
# folder, with the release 1.0 partition linked in, so that fill, GDS and
# views come from the release 1.0 scripts unchanged.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_TOP    := $(ECO_LAYOUT)/pcs_top
ECO_ENV    := LEVEL=pcs_top THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
              LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) LANE_FAST_LIB=$(TOP_LANE_FAST_LIB)
ECO_APPLY_INPUTS := $(ECO_START_DB) $(ECO_START_SPEF) $(ECO_DIR)/start.dump $(ECO_DIR)/changes.tcl \
                    flow/eco/apply.tcl $(TOP_ROUTE_COMMON) flow/pcs_top/trunk.tcl $(TOP_ROUTE_SDC)

$(ECO_LAYOUT)/stamp:
	@mkdir -p $(ECO_TOP)
	@ln -sfn ../../../pcs_lane $(ECO_LAYOUT)/pcs_lane
	@touch $@

$(ECO_TOP)/apply.inputs: $(ECO_APPLY_INPUTS) $(ECO_LAYOUT)/stamp FORCE
	@sha256sum $(ECO_APPLY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/9_6_trunk_clean.odb: $(ECO_TOP)/apply.inputs
	@echo "eco: apply"
	@$(ECO_ENV) START_DB=$(ECO_START_DB) START_SPEF=$(ECO_START_SPEF) START_DUMP=$(ECO_DIR)/start.dump \
	  ECO_CHANGES=$(ECO_DIR)/changes.tcl ECO_PREFIX=eco_$(ECO_NAME) ECO_REPORT=$(ECO_DIR)/eco_report.txt \
	  ECO_DIR=$(ECO_DIR) OUTPUT_DB=$@ $(OPENROAD) -no_init -exit flow/eco/apply.tcl > $(ECO_DIR)/apply.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/apply.log; exit 1; }
	@grep -E '^eco:' $(ECO_DIR)/apply.log | awk '!seen[$$0]++'

# Fill and final views by the release 1.0 finish script, in the patched root
ECO_FINISH_INPUTS := $(ECO_TOP)/9_6_trunk_clean.odb flow/pcs_top/finish.tcl $(TOP_ROUTE_COMMON) $(TOP_ROUTE_SDC)

$(ECO_TOP)/final.inputs: $(ECO_FINISH_INPUTS) FORCE
	@sha256sum $(ECO_FINISH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.inputs | $(ECO_SOURCE)/stamp
	@echo "eco: finish"
	@cd $(ECO_SOURCE) && LEVEL=pcs_top THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) LANE_FAST_LIB=$(TOP_LANE_FAST_LIB) \
	  $(OPENROAD) -no_init -exit flow/pcs_top/finish.tcl > ../finish.log 2>&1 \
	  || { tail -30 ../finish.log; exit 1; }
	@grep -E '^finish:' $(ECO_DIR)/finish.log | awk '!seen[$$0]++'

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/common/gds.py $(TOP_LANE_GDS)
	@echo "eco: GDS"
	@$(KLAYOUT) -zz -r flow/common/gds.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd layout_def=$(ECO_TOP)/final.def -rd top=pcs_top -rd gds="$(TOP_GDS_CELLS)" \
	  -rd allow_empty="$(TOP_GDS_ALLOW_EMPTY)" -rd out=$@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(ECO_DIR)/gds.log

ECO_VIEW_FILES := $(foreach corner,ss tt ff,$(ECO_TOP)/views/pcs_top_$(corner).lib)

$(ECO_TOP)/views/pcs_top_%.lib: $(ECO_TOP)/final.odb $(TOP_SDC_FILES) $(LANE_VIEW_DIR)/pcs_lane_%.lib
	@mkdir -p $(@D)
	@echo "eco: views $*"
	@cd $(ECO_SOURCE) && LEVEL=pcs_top CORNER=$* THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) \
	  LANE_LIB=build/pcs_lane/views/pcs_lane_$*.lib \
	  $(OPENROAD) -no_init -exit flow/pcs_top/views.tcl > ../views_$*.log 2>&1 \
	  || { tail -30 ../views_$*.log; exit 1; }

.PHONY: eco-apply eco-route eco-views eco-built
eco-apply: $(ECO_TOP)/9_6_trunk_clean.odb
eco-route: $(ECO_TOP)/final.odb
eco-views: $(ECO_VIEW_FILES) $(ECO_TOP)/final.gds
eco-built: eco-route eco-views

# ============================================================================
# Sign-off and project checks of the ECO
# ============================================================================
ECO_CHECKS := $(BUILD)/checks/eco
ECO_RTL    := rtl/lane/pcs_gf_pkg.sv $(filter-out rtl/lane/pcs_gf_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))) \
              $(sort $(patsubst $(ECO_SOURCE)/%,$(ECO_SOURCE)/%,$(wildcard $(ECO_SOURCE)/rtl/top/*.sv)))
ECO_CHECK_VARS := CHECKS=$(ECO_CHECKS) TOP_FINAL_DB=$(ECO_TOP)/final.odb TOP_SCAN_DB=$(ECO_TOP)/final.odb \
                  TOP_FIGURES_DB=$(ECO_TOP)/final.odb TOP_FIGURES_SPEF=$(ECO_TOP)/parasitics/slow.spef \
                  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF_SLOW=$(ECO_TOP)/parasitics/slow.spef \
                  FLAT_TOP_SPEF_FAST=$(ECO_TOP)/parasitics/fast.spef

.PHONY: signoff-eco-run eco-checks eco-check-floorplan eco-check-lef eco-check-lef-refuses eco-check-reset-x

signoff-eco-run:
	$(SIGNOFF) run signoff/pcs_top_$(ECO_NAME).toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS)

# The release 1.0 checks, pointed at the ECO's database, netlist and RTL
eco-checks:
	$(MAKE) -k $(ECO_CHECK_VARS) check-rules-top check-figures-top check-scan-top check-flat-timing \
	  eco-check-floorplan eco-check-lef eco-check-lef-refuses eco-check-reset-x

# The release 1.0 check judges a placed database, so the fill goes first.
eco-check-floorplan: $(ECO_TOP)/final.odb
	LEVEL=pcs_top DATABASE=$< EDIT=flow/eco/remove_fill.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco-check-reset-x: $(ECO_SOURCE)/stamp
	$(MAKE) $(ECO_CHECK_VARS) RTL_ALL="$(ECO_RTL)" check-reset-x

# The chip's floorplan and routing take release 1.0's abstract, so the ECO's
# must be the same file.
ECO_LEF   := $(ECO_TOP)/views/pcs_top.lef
START_LEF := $(BUILD)/pcs_top/views/pcs_top.lef
LEF_EQUAL = if cmp -s $(1) $(2); then echo "PASS lef_equal: $(2) equals $(1)"; \
            else diff $(1) $(2) | head -20; echo "FAIL lef_equal: $(2) differs from $(1)"; exit 1; fi

eco-check-lef: $(ECO_VIEW_FILES)
	$(call run_check,lef_equal,bash -c '$(call LEF_EQUAL,$(START_LEF),$(ECO_LEF))')

# A copy of the release 1.0 abstract with one pin shape moved must fail.
eco-check-lef-refuses: $(ECO_VIEW_FILES)
	@mkdir -p $(ECO_CHECKS)/selftest
	sed -f tests/cases/lef_equal_bad/move_pin.sed $(START_LEF) > $(ECO_CHECKS)/selftest/pcs_top_moved_pin.lef
	@! cmp -s $(START_LEF) $(ECO_CHECKS)/selftest/pcs_top_moved_pin.lef || { echo "FAIL selftest lef_equal: the edit changed nothing"; exit 1; }
	$(call expect_failure,lef_equal,bash -c '$(call LEF_EQUAL,$(START_LEF),$(ECO_CHECKS)/selftest/pcs_top_moved_pin.lef)')

# ============================================================================
# Hand-off of release 1.1
# ============================================================================
# The release 1.0 hand-off rules, pointed at the ECO's layout, write the
# release 1.1 views into a folder of their own beside build/handoff.
ECO_HANDOFF := $(BUILD)/handoff_$(ECO_NAME)

.PHONY: handoff-eco
handoff: handoff-eco

handoff-eco: eco-built
	$(MAKE) HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_TOP) $(ECO_HANDOFF)/MANIFEST

# ============================================================================
# Picture
# ============================================================================
$(ECO_TOP)/reports/eco.png: $(ECO_TOP)/final.odb flow/eco/eco_image.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/eco/eco_image.py -rd def=$(ECO_TOP)/final.def -rd report=$(ECO_DIR)/eco_report.txt \
	  -rd lefs="$(PICTURE_LEFS) $(wildcard $(BUILD)/pcs_lane/views/pcs_lane.lef)" -rd png=$@

.PHONY: eco-picture
eco-picture: $(ECO_TOP)/reports/eco.png
pictures: eco-picture
