# ----------------------------------------------------------------------------
# ci.mk : checks run at every landing
# ----------------------------------------------------------------------------

CI_DIR          := $(BUILD)/ci
CI_CORES        ?= 4
CI_TOP_CORES    ?= 9
SIGNOFF         ?= signoff
FUNCTION        := lock,design,bench,coverage,mutants

.PHONY: ci ci-queue ci-prepare ci-build ci-model ci-function ci-function-lane ci-function-top \
        ci-flow ci-gate ci-gate-refuses ci-early ci-floorplan

# The top's function run is the long pole and starts at once. Sign-off lets a
# 4-core bench build start while a single core is free, so on 9 threads its
# bench, coverage and mutant builds compile together. The other jobs run
# beside it on at most 6 threads, and all of them end before it.
ci:
	$(MAKE) -j 2 ci-function-top ci-queue
	@echo "ci: PASS"

# A sub-make given its own -j leaves the parent's jobserver, so each stage
# keeps the thread count set here. The model checks with both syntheses take
# 2 threads, then the lane's run and the flow 4.
ci-queue:
	$(MAKE) -j 2 ci-prepare
	$(MAKE) -j 1 ci-function-lane ci-build

ci-prepare:
	$(MAKE) -j 1 ci-model synth-lane synth-top

ci-build:
	$(MAKE) ci-flow
	$(MAKE) ci-early ci-floorplan

# ============================================================================
# Model and unit test
# ============================================================================
ci-model: model-test vectors-check unit-decoder check-reset-x

# ============================================================================
# Benches and mutants at both levels
# ============================================================================
ci-function:
	$(MAKE) -j 2 ci-function-top ci-function-lane

ci-function-lane:
	$(SIGNOFF) run signoff/pcs_lane.toml --only $(FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/pcs_lane_function

ci-function-top:
	$(SIGNOFF) run signoff/pcs_top.toml --only $(FUNCTION) -j $(CI_TOP_CORES) --out $(CI_DIR)/pcs_top_function

# ============================================================================
# Lane flow through placement, with its gate
# ============================================================================
ci-flow: ci-gate ci-gate-refuses

ci-gate: $(BUILD)/pcs_lane/6_place.odb
	@mkdir -p $(CI_DIR)
	LEVEL=pcs_lane DATABASE=$< SDC=$(LANE_SDC) $(OPENROAD) -no_init -exit scripts/flow_gate.tcl \
	  > $(CI_DIR)/gate.log 2>&1 || { grep -E '^gate:|Error' $(CI_DIR)/gate.log; exit 1; }
	@grep -E '^gate:' $(CI_DIR)/gate.log

# The gate must refuse a lane with a name that matches nothing, an output
# without its budget, an SRAM off the die and a cell without its ground.
ci-gate-refuses: $(BUILD)/pcs_lane/6_place.odb
	@mkdir -p $(CI_DIR)
	@if LEVEL=pcs_lane DATABASE=$< SDC=tests/cases/flow_gate_bad/pcs_lane_func.sdc \
	  EDIT=tests/cases/flow_gate_bad/damage.tcl $(OPENROAD) -no_init -exit scripts/flow_gate.tcl \
	  > $(CI_DIR)/gate_bad.log 2>&1; then echo "gate: damaged lane passed"; exit 1; fi
	@for item in unmatched_constraints unconstrained_endpoints illegal_macros unconnected_supplies; do \
	  grep -q "^gate: $$item FAIL" $(CI_DIR)/gate_bad.log \
	    || { echo "gate: damaged $$item not found"; exit 1; }; \
	done
	@echo "gate: damaged lane refused"

# ============================================================================
# Early sign-off: lane on its placed database, top on its netlist
# ============================================================================
ci-early: $(BUILD)/pcs_lane/6_place.odb $(BUILD)/pcs_top/synth/1_synth.v
	$(SIGNOFF) run signoff/pcs_lane.toml --early $(BUILD)/pcs_lane/6_place.odb -j $(CI_CORES) --out $(CI_DIR)/pcs_lane_early
	$(SIGNOFF) run signoff/pcs_top.toml --early $(BUILD)/pcs_top/synth/1_synth.v -j $(CI_CORES) --out $(CI_DIR)/pcs_top_early

# ============================================================================
# Floorplan and scan targets
# ============================================================================
ci-floorplan: check-floorplan-lane check-floorplan-refuses
