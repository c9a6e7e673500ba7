# ----------------------------------------------------------------------------
# spare_checks.mk : project checks of the release 1.2 spare cells
# ----------------------------------------------------------------------------

# ============================================================================
# Databases
# ============================================================================
# The spares go onto the routed release 1.1 databases, the lane and the ECO top.
SPARE_LANE_DB       ?= $(BUILD)/spares/layout/pcs_lane/final.odb
SPARE_TOP_DB        ?= $(BUILD)/spares/layout/pcs_top/final.odb
SPARE_LANE_START_DB ?= $(BUILD)/pcs_lane/final.odb
SPARE_TOP_START_DB  ?= $(BUILD)/eco/lock_lost/layout/pcs_top/final.odb
# Level and database the bad inputs are applied to
SPARE_REFUSES_LEVEL ?= pcs_lane
SPARE_REFUSES_DB    ?= $(SPARE_LANE_DB)

SPARE_CHECKS        := $(CHECKS)/spares
SPARE_CASES         := $(CASES)/check_spares_bad
SPARE_FLOOR_CASES   := $(CASES)/check_floorplan_spares_bad
CHAIN_CASES         := $(CASES)/chain_lengths_bad
FILL_OUT            := flow/eco/remove_fill.tcl

CHECK_SPARES    = LEVEL=$(1) DATABASE=$(2) EDIT="$(3)" $(OPENROAD) -exit -no_init scripts/check_spares.tcl
CHECK_FLOORPLAN = LEVEL=$(1) DATABASE=$(2) EDIT="$(FILL_OUT) $(3)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
SCAN_CHAINS     = DATABASE=$(1) OUTPUT_DIR=$(2) PARTITION_CHAINS=$(3) $(OPENROAD) -exit -no_init scripts/scan_chains.tcl

# $(1) check name, $(2) command, $(3) line the failure must show. The edit
# must report what it changed, and the check must fail on the item it broke.
define expect_refusal
	$(call expect_failure,$(1),$(2))
	@grep -m1 '^edit: ' $(CHECKS)/selftest/$(1).log || { echo "FAIL selftest $(1): the edit changed nothing"; exit 1; }
	@grep -q '$(3)' $(CHECKS)/selftest/$(1).log || { echo "FAIL selftest $(1): no '$(3)' line"; exit 1; }
	@echo "PASS selftest $(1): '$(3)' seen"
endef

.PHONY: check-spares-lane check-spares-top check-spares-refuses check-floorplan-spares-refuses \
        check-chain-lengths-lane check-chain-lengths-top check-chain-lengths-refuses

# ============================================================================
# Spare convention
# ============================================================================
check-spares-lane:
	$(call run_check,spares_lane,$(call CHECK_SPARES,pcs_lane,$(SPARE_LANE_DB)))

check-spares-top:
	$(call run_check,spares_top,$(call CHECK_SPARES,pcs_top,$(SPARE_TOP_DB)))

check-spares-refuses:
	$(call expect_pass,spares_clean,$(call CHECK_SPARES,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB)))
	$(call expect_refusal,spares_remove_cluster,$(call CHECK_SPARES,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB),$(SPARE_CASES)/remove_cluster.tcl),^FAIL spares $(SPARE_REFUSES_LEVEL) distance:)
	$(call expect_refusal,spares_untie_input,$(call CHECK_SPARES,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB),$(SPARE_CASES)/untie_input.tcl),^FAIL spares $(SPARE_REFUSES_LEVEL) ties:)
	$(call expect_refusal,spares_unlisted_variant,$(call CHECK_SPARES,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB),$(SPARE_CASES)/unlisted_variant.tcl),^FAIL spares $(SPARE_REFUSES_LEVEL) mix:)

# ============================================================================
# Floorplan check on spared databases
# ============================================================================
# The floorplan check judges placement, so the fill goes before each edit.
check-floorplan-spares-refuses:
	$(call expect_pass,floorplan_spares_clean,$(call CHECK_FLOORPLAN,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB)))
	$(call expect_refusal,floorplan_untied_spare_flop,$(call CHECK_FLOORPLAN,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB),$(SPARE_FLOOR_CASES)/untied_spare_flop.tcl),^check: scan FAIL)
	$(call expect_refusal,floorplan_unchained_flop,$(call CHECK_FLOORPLAN,$(SPARE_REFUSES_LEVEL),$(SPARE_REFUSES_DB),$(SPARE_FLOOR_CASES)/unchained_flop.tcl),^check: scan FAIL)

# ============================================================================
# Scan chain lengths against the start databases
# ============================================================================
SPARE_SCAN := $(SPARE_CHECKS)/scan

check-chain-lengths-lane:
	$(call run_check,chains_start_lane,$(call SCAN_CHAINS,$(SPARE_LANE_START_DB),$(SPARE_SCAN)/start/pcs_lane))
	$(call run_check,chains_spared_lane,$(call SCAN_CHAINS,$(SPARE_LANE_DB),$(SPARE_SCAN)/spared/pcs_lane))
	$(call run_check,chain_lengths_lane,$(PYTHON) scripts/chain_lengths.py --level pcs_lane \
	  --start $(SPARE_SCAN)/start/pcs_lane/chains.txt --spared $(SPARE_SCAN)/spared/pcs_lane/chains.txt)

# Each top counts its partitions' chains from the lane of its own release.
check-chain-lengths-top: check-chain-lengths-lane
	$(call run_check,chains_start_top,$(call SCAN_CHAINS,$(SPARE_TOP_START_DB),$(SPARE_SCAN)/start/pcs_top,$(SPARE_SCAN)/start/pcs_lane/chains.txt))
	$(call run_check,chains_spared_top,$(call SCAN_CHAINS,$(SPARE_TOP_DB),$(SPARE_SCAN)/spared/pcs_top,$(SPARE_SCAN)/spared/pcs_lane/chains.txt))
	$(call run_check,chain_lengths_top,$(PYTHON) scripts/chain_lengths.py --level pcs_top \
	  --start $(SPARE_SCAN)/start/pcs_top/chains.txt --spared $(SPARE_SCAN)/spared/pcs_top/chains.txt)

# The spared lane's chain file with chain 1 one flop shorter must fail.
check-chain-lengths-refuses: check-chain-lengths-lane
	@mkdir -p $(CHECKS)/selftest
	awk -f $(CHAIN_CASES)/shorten_chain.awk $(SPARE_SCAN)/spared/pcs_lane/chains.txt > $(CHECKS)/selftest/chains_shortened.txt
	@! cmp -s $(SPARE_SCAN)/spared/pcs_lane/chains.txt $(CHECKS)/selftest/chains_shortened.txt \
	  || { echo "FAIL selftest chain_lengths: the edit changed nothing"; exit 1; }
	$(call expect_failure,chain_lengths,$(PYTHON) scripts/chain_lengths.py --level pcs_lane \
	  --start $(SPARE_SCAN)/start/pcs_lane/chains.txt --spared $(CHECKS)/selftest/chains_shortened.txt)
