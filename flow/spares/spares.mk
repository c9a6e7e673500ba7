# ----------------------------------------------------------------------------
# spares.mk : release 1.2, spare cells on both routed levels
# ----------------------------------------------------------------------------

SPARE_DIR    := $(BUILD)/spares
SPARE_ROOT   := $(SPARE_DIR)/root
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_LANE   := $(SPARE_LAYOUT)/pcs_lane
SPARE_TOP    := $(SPARE_LAYOUT)/pcs_top
SPARE_THREADS ?= 8
SPARE_ROUNDS  ?= 20
# Tie routing layers. The lane's M2 and M3 are dense over the block-lock
# logic: with ties held to them, its refusal rounds went on leaving 3 to 13
# violations for eight rounds, and a route of the same placement on M2 to M4
# left none. The top routes clean on M2 and M3.
SPARE_ROUTE_TOP_pcs_lane := M4
SPARE_ROUTE_TOP_pcs_top  := M3

SPARE_SCRIPTS := flow/spares/settings.tcl flow/spares/place.tcl flow/spares/route_ties.py flow/spares/tie_rounds.py \
                 flow/spares/end_caps.py flow/common/padding.tcl
SPARE_CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_LEF)/fakeregfile_64x64.lef

# ============================================================================
# Root of the spared levels
# ============================================================================
# The release 1.0 view and GDS scripts run unchanged in a root whose build
# folder is the spared layout.
$(SPARE_ROOT)/stamp:
	@mkdir -p $(SPARE_ROOT) $(SPARE_LANE) $(SPARE_TOP)
	@ln -sfn $(CURDIR)/flow $(SPARE_ROOT)/flow
	@ln -sfn $(CURDIR)/constraints $(SPARE_ROOT)/constraints
	@ln -sfn ../layout $(SPARE_ROOT)/build
	@ln -sfn $(abspath $(BUILD))/pcs_lane/abstract $(SPARE_LANE)/abstract
	@touch $@

# ============================================================================
# Placement and tie routing
# ============================================================================
# $(1) level, $(2) start database, $(3) LEFs, $(4) extra inputs
define spare_route
$(SPARE_LAYOUT)/$(1)/routed.inputs: $(2) $(SPARE_SCRIPTS) flow/$(1)/settings.tcl $(4) $(SPARE_ROOT)/stamp FORCE
	@sha256sum $(2) $(SPARE_SCRIPTS) flow/$(1)/settings.tcl $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SPARE_LAYOUT)/$(1)/routed.odb: $(SPARE_LAYOUT)/$(1)/routed.inputs
	@echo "spares: $(1) placement and tie routing"
	@LEVEL=$(1) THREADS=$(SPARE_THREADS) FLOW_HOME=$(FLOW_HOME) TIE_ROUNDS=$(SPARE_ROUNDS) WORK=$(SPARE_LAYOUT)/$(1) \
	  START_DB=$(2) PLACED_DB=$(SPARE_LAYOUT)/$(1)/placed.odb PLACED_DEF=$(SPARE_LAYOUT)/$(1)/placed.def \
	  OUTPUT_DB=$$@.new SPARE_REPORT=$(SPARE_LAYOUT)/$(1)/offsets.txt LEFS="$(3)" \
	  ROUTE_MARGIN=1.5 ROUTE_OPTIONS="-droute_end_iter 6" ROUTE_BOTTOM=M2 ROUTE_TOP=$(SPARE_ROUTE_TOP_$(1)) \
	  $(PYTHON) flow/spares/tie_rounds.py > $(SPARE_LAYOUT)/$(1)/rounds.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/$(1)/rounds.log; exit 1; }
	@grep -E '^ties: clean|round 1: spares' $(SPARE_LAYOUT)/$(1)/rounds.log
	@INPUT_DB=$$@.new OUTPUT_DB=$$@ END_CAP=13 END_CAP_CLEARANCE=18 \
	  $(OPENROAD) -python -exit flow/spares/end_caps.py > $(SPARE_LAYOUT)/$(1)/end_caps.log 2>&1 \
	  || { tail -5 $(SPARE_LAYOUT)/$(1)/end_caps.log; exit 1; }
	@grep '^ties:' $(SPARE_LAYOUT)/$(1)/end_caps.log

$(SPARE_LAYOUT)/$(1)/final.odb: $(SPARE_LAYOUT)/$(1)/routed.odb flow/spares/finish.tcl
	@echo "spares: $(1) fill and final database"
	@LEVEL=$(1) THREADS=$(SPARE_THREADS) FLOW_HOME=$(FLOW_HOME) ROUTED_DB=$$< OUTPUT_DIR=$(SPARE_LAYOUT)/$(1) \
	  $(OPENROAD) -no_init -exit flow/spares/finish.tcl > $(SPARE_LAYOUT)/$(1)/finish.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/$(1)/finish.log; exit 1; }
	@grep -E '^finish:' $(SPARE_LAYOUT)/$(1)/finish.log
endef

$(eval $(call spare_route,pcs_lane,$(LANE_DIR)/final.odb,$(SPARE_CELL_LEFS),))
$(eval $(call spare_route,pcs_top,$(BUILD)/eco/lock_lost/layout/pcs_top/final.odb,$(SPARE_CELL_LEFS) $(BUILD)/pcs_lane/abstract/pcs_lane.lef,))

# ============================================================================
# Lane views and GDS
# ============================================================================
SPARE_LANE_VIEWS := $(foreach corner,ss tt ff,$(SPARE_LANE)/views/pcs_lane_$(corner).lib)

$(SPARE_LANE)/views/pcs_lane_%.lib: $(SPARE_LANE)/final.odb flow/pcs_lane/views.tcl $(LANE_SDC_FILES)
	@mkdir -p $(@D)
	@echo "spares: pcs_lane views $*"
	@cd $(SPARE_ROOT) && LEVEL=pcs_lane CORNER=$* THREADS=$(SPARE_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(LANE_SDC) \
	  $(OPENROAD) -no_init -exit flow/pcs_lane/views.tcl > ../layout/pcs_lane/views_$*.log 2>&1 \
	  || { tail -30 ../layout/pcs_lane/views_$*.log; exit 1; }

$(SPARE_LANE)/views/pcs_lane.lef: $(SPARE_LANE)/views/pcs_lane_tt.lib

$(SPARE_LANE)/final.gds: $(SPARE_LANE)/final.odb flow/common/gds.py
	@echo "spares: pcs_lane GDS"
	@$(KLAYOUT) -zz -r flow/common/gds.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd layout_def=$(SPARE_LANE)/final.def -rd top=pcs_lane -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ > $(SPARE_LANE)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_LANE)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(SPARE_LANE)/gds.log

# ============================================================================
# Top views and GDS
# ============================================================================
SPARE_TOP_VIEWS := $(foreach corner,ss tt ff,$(SPARE_TOP)/views/pcs_top_$(corner).lib)

$(SPARE_TOP)/views/pcs_top_%.lib: $(SPARE_TOP)/final.odb $(TOP_SDC_FILES) $(SPARE_LANE)/views/pcs_lane_%.lib
	@mkdir -p $(@D)
	@echo "spares: pcs_top views $*"
	@cd $(SPARE_ROOT) && LEVEL=pcs_top CORNER=$* THREADS=$(SPARE_THREADS) FLOW_HOME=$(FLOW_HOME) SDC=$(TOP_SDC) \
	  LANE_LIB=build/pcs_lane/views/pcs_lane_$*.lib \
	  $(OPENROAD) -no_init -exit flow/pcs_top/views.tcl > ../layout/pcs_top/views_$*.log 2>&1 \
	  || { tail -30 ../layout/pcs_top/views_$*.log; exit 1; }

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/final.odb flow/common/gds.py $(SPARE_LANE)/final.gds
	@echo "spares: pcs_top GDS"
	@$(KLAYOUT) -zz -r flow/common/gds.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd layout_def=$(SPARE_TOP)/final.def -rd top=pcs_top -rd gds="$(GDS_CELLS) $(SPARE_LANE)/final.gds" \
	  -rd allow_empty="$(TOP_GDS_ALLOW_EMPTY)" -rd out=$@ > $(SPARE_TOP)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_TOP)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(SPARE_TOP)/gds.log

# ============================================================================
# Entry points
# ============================================================================
.PHONY: spares-lane spares-top spares-built
spares-lane: $(SPARE_LANE_VIEWS) $(SPARE_LANE)/final.gds
spares-top: $(SPARE_TOP_VIEWS) $(SPARE_TOP)/final.gds
spares-built: spares-lane spares-top

# ============================================================================
# Metal-only trials
# ============================================================================
# Scratch copies, not released: a spare buffer into a top net, and a lane
# spare flop as an extra scan bit, each signed off against base_layers.
SPARE_TRIALS := $(SPARE_DIR)/trials
TRIAL_ENV_pcs_top  := TRIAL=buffer
TRIAL_ENV_pcs_lane := TRIAL=flop

$(SPARE_TRIALS)/%/final.odb: $(SPARE_LAYOUT)/%/final.odb flow/spares/trial.tcl
	@mkdir -p $(@D)
	@echo "spares: $* metal-only trial"
	@LEVEL=$* $(TRIAL_ENV_$*) THREADS=$(SPARE_THREADS) FLOW_HOME=$(FLOW_HOME) START_DB=$< OUTPUT_DIR=$(@D) TRIAL_LOG=$(@D)/trial.log \
	  $(OPENROAD) -no_init -exit flow/spares/trial.tcl > $(@D)/trial.log 2>&1 || { tail -20 $(@D)/trial.log; exit 1; }
	@grep '^trial:' $(@D)/trial.log

.PHONY: spare-trial-top spare-trial-lane
spare-trial-top: $(SPARE_TRIALS)/pcs_top/final.odb
	$(SIGNOFF) run signoff/pcs_top_spares_trial.toml --only logic -j $(SIGNOFF_JOBS_TOP) --out $(BUILD)/signoff_trials/pcs_top

spare-trial-lane: $(SPARE_TRIALS)/pcs_lane/final.odb
	$(SIGNOFF) run signoff/pcs_lane_spares_trial.toml --only logic -j $(SIGNOFF_JOBS_LANE) --out $(BUILD)/signoff_trials/pcs_lane
	$(MAKE) -k CHECKS=$(BUILD)/checks/trial_lane LANE_FINAL_DB=$< LANE_SCAN_DB=$< check-rules-lane check-scan-lane

# ============================================================================
# Sign-off and project checks of the spared levels
# ============================================================================
SPARE_CHECKS := $(BUILD)/checks/spares
SPARE_LANE_CHECK_VARS := CHECKS=$(SPARE_CHECKS) LANE_FINAL_DB=$(SPARE_LANE)/final.odb LANE_SCAN_DB=$(SPARE_LANE)/final.odb \
                         LANE_FIGURES_DB=$(SPARE_LANE)/final.odb LANE_FIGURES_SPEF=$(SPARE_LANE)/parasitics/slow.spef
SPARE_TOP_CHECK_VARS  := $(SPARE_LANE_CHECK_VARS) TOP_FINAL_DB=$(SPARE_TOP)/final.odb TOP_SCAN_DB=$(SPARE_TOP)/final.odb \
                         TOP_FIGURES_DB=$(SPARE_TOP)/final.odb TOP_FIGURES_SPEF=$(SPARE_TOP)/parasitics/slow.spef \
                         TOP_BLOCK_LIB=$(SPARE_LANE)/views/pcs_lane_ss.lib \
                         FLAT_TOP_NETLIST=$(SPARE_TOP)/final.v FLAT_LANE_NETLIST=$(SPARE_LANE)/final.v \
                         FLAT_TOP_SPEF_SLOW=$(SPARE_TOP)/parasitics/slow.spef FLAT_TOP_SPEF_FAST=$(SPARE_TOP)/parasitics/fast.spef \
                         FLAT_LANE_SPEF_SLOW=$(SPARE_LANE)/parasitics/slow.spef FLAT_LANE_SPEF_FAST=$(SPARE_LANE)/parasitics/fast.spef

.PHONY: signoff-spares-lane-run signoff-spares-top-run spare-checks spare-checks-lane spare-checks-top \
        spare-check-floorplan-lane spare-check-floorplan-top spare-check-lef spare-check-lef-refuses

signoff-spares-lane-run:
	$(SIGNOFF) run signoff/pcs_lane_spares.toml -j $(SIGNOFF_JOBS_LANE) $(SIGNOFF_FLAGS)

signoff-spares-top-run:
	$(SIGNOFF) run signoff/pcs_top_spares.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS)

spare-checks: spare-checks-lane spare-checks-top

# The release 1.0 checks, pointed at the spared lane alone
spare-checks-lane:
	$(MAKE) -k $(SPARE_LANE_CHECK_VARS) check-rules-lane check-figures-lane check-scan-lane spare-check-floorplan-lane \
	  check-spares-lane check-chain-lengths-lane check-spares-refuses check-floorplan-spares-refuses \
	  check-chain-lengths-refuses

# At the top, flat timing reads the spared lanes and the spared top.
spare-checks-top:
	$(MAKE) -k $(SPARE_TOP_CHECK_VARS) check-rules-top check-figures-top check-scan-top check-flat-timing \
	  spare-check-floorplan-top check-spares-top check-chain-lengths-top spare-check-lef spare-check-lef-refuses

# Floorplan checks judge placed databases, so the fill goes first.
spare-check-floorplan-lane: $(SPARE_LANE)/final.odb
	LEVEL=pcs_lane DATABASE=$< EDIT=flow/eco/remove_fill.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

spare-check-floorplan-top: $(SPARE_TOP)/final.odb
	LEVEL=pcs_top DATABASE=$< EDIT=flow/eco/remove_fill.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The chip takes the release 1.0 lane and release 1.1 top abstracts.
spare-check-lef: $(SPARE_LANE_VIEWS) $(SPARE_TOP_VIEWS)
	$(call run_check,lef_equal_lane,bash -c '$(call LEF_EQUAL,$(LANE_DIR)/views/pcs_lane.lef,$(SPARE_LANE)/views/pcs_lane.lef)')
	$(call run_check,lef_equal_top,bash -c '$(call LEF_EQUAL,$(ECO_TOP)/views/pcs_top.lef,$(SPARE_TOP)/views/pcs_top.lef)')

spare-check-lef-refuses: $(SPARE_LANE_VIEWS)
	@mkdir -p $(SPARE_CHECKS)/selftest
	sed -f tests/cases/lef_equal_bad/move_pin.sed $(LANE_DIR)/views/pcs_lane.lef > $(SPARE_CHECKS)/selftest/pcs_lane_moved_pin.lef
	@! cmp -s $(LANE_DIR)/views/pcs_lane.lef $(SPARE_CHECKS)/selftest/pcs_lane_moved_pin.lef || { echo "FAIL selftest lef_equal: the edit changed nothing"; exit 1; }
	$(call expect_failure,lef_equal_lane,bash -c '$(call LEF_EQUAL,$(LANE_DIR)/views/pcs_lane.lef,$(SPARE_CHECKS)/selftest/pcs_lane_moved_pin.lef)')

# ============================================================================
# Hand-off of release 1.2
# ============================================================================
# The release 1.0 hand-off rules, pointed at the spared levels, with a list of
# each level's spares beside the views.
SPARE_HANDOFF := $(BUILD)/handoff_spares
made.spares_pcs_lane.txt = make spares-lane: flow/spares/finish.tcl, instance, cell, location and orientation of each spare
made.spares_pcs_top.txt  = make spares-top: flow/spares/finish.tcl, instance, cell, location and orientation of each spare

.PHONY: handoff-spares
handoff: handoff-spares

handoff-spares: spares-built
	$(MAKE) HANDOFF=$(SPARE_HANDOFF) HANDOFF_TOP=$(SPARE_TOP) HANDOFF_LANE=$(SPARE_LANE) \
	  HANDOFF_FILES="$(HANDOFF_FILES) spares_pcs_lane.txt spares_pcs_top.txt" \
	  "made.pcs_lane.v=make spares-lane: flow/spares/finish.tcl write_verilog; copy of $(SPARE_LANE)/final.v" \
	  "made.pcs_top.gds=make spares-top: klayout -zz -r flow/common/gds.py, DEF $(SPARE_TOP)/final.def with $(SPARE_LANE)/final.gds and the kit's cell GDS; copy of $(SPARE_TOP)/final.gds" \
	  $(foreach corner,ss tt ff,"made.pcs_top_$(corner).spef=make spares-top: copy of $(SPARE_TOP)/parasitics/slow.spef from flow/spares/finish.tcl extract_parasitics") \
	  $(SPARE_HANDOFF)/MANIFEST

$(HANDOFF)/spares_%.txt: $(SPARE_LAYOUT)/%/final.odb
	@mkdir -p $(@D)
	cp $(SPARE_LAYOUT)/$*/spares.txt $@

# ============================================================================
# Pictures
# ============================================================================
$(SPARE_LAYOUT)/%/reports/spares.png: $(SPARE_LAYOUT)/%/final.odb flow/spares/marks.tcl flow/eco/eco_image.py
	@mkdir -p $(@D)
	@DATABASE=$< OUTPUT=$(@D)/spare_marks.txt $(OPENROAD) -no_init -exit flow/spares/marks.tcl > $(@D)/marks.log 2>&1 \
	  || { tail -5 $(@D)/marks.log; exit 1; }
	$(KLAYOUT) -zz -r flow/eco/eco_image.py -rd def=$(SPARE_LAYOUT)/$*/final.def -rd report=$(@D)/spare_marks.txt \
	  -rd lefs="$(PICTURE_LEFS) $(LANE_DIR)/views/pcs_lane.lef" -rd png=$@

.PHONY: spare-pictures
spare-pictures: $(SPARE_LANE)/reports/spares.png $(SPARE_TOP)/reports/spares.png
pictures: spare-pictures
