# ----------------------------------------------------------------------------
# checks.mk : project checks beside the sign-off
# ----------------------------------------------------------------------------

OPENROAD  ?= openroad
STA       ?= sta
YOSYS     ?= yosys
FLOW_HOME ?= /opt/orfs/flow
CHECKS    := $(BUILD)/checks
CASES     := tests/cases

# ============================================================================
# Databases and views by level
# ============================================================================
LANE_PLACED_DB ?= $(BUILD)/pcs_lane/6_place.odb
TOP_PLACED_DB  ?= $(BUILD)/pcs_top/6_place.odb
LANE_FINAL_DB  ?= $(BUILD)/pcs_lane/final.odb
TOP_FINAL_DB   ?= $(BUILD)/pcs_top/final.odb
# Chains are stitched at global placement, so a placed database serves until
# the routed one exists.
LANE_SCAN_DB   ?= $(firstword $(wildcard $(LANE_FINAL_DB)) $(LANE_PLACED_DB))
TOP_SCAN_DB    ?= $(firstword $(wildcard $(TOP_FINAL_DB)) $(TOP_PLACED_DB))
# Figures come from the routed database once it exists, with the tree built.
LANE_FIGURES_DB ?= $(firstword $(wildcard $(LANE_FINAL_DB)) $(LANE_PLACED_DB))
TOP_FIGURES_DB  ?= $(firstword $(wildcard $(TOP_FINAL_DB)) $(TOP_PLACED_DB))
LANE_FIGURES_SPEF ?= $(if $(wildcard $(LANE_FINAL_DB)),$(wildcard $(FLAT_LANE_SPEF_SLOW)))
TOP_FIGURES_SPEF  ?= $(if $(wildcard $(TOP_FINAL_DB)),$(wildcard $(FLAT_TOP_SPEF_SLOW)))
TOP_BLOCK_LIB   ?= $(firstword $(wildcard $(BUILD)/pcs_lane/views/pcs_lane_ss.lib) $(BUILD)/pcs_lane/abstract/pcs_lane.lib)

FLAT_TOP_NETLIST    ?= $(BUILD)/pcs_top/final.v
FLAT_LANE_NETLIST   ?= $(BUILD)/pcs_lane/final.v
FLAT_TOP_SPEF_SLOW  ?= $(BUILD)/pcs_top/parasitics/slow.spef
FLAT_TOP_SPEF_FAST  ?= $(BUILD)/pcs_top/parasitics/fast.spef
FLAT_LANE_SPEF_SLOW ?= $(BUILD)/pcs_lane/parasitics/slow.spef
FLAT_LANE_SPEF_FAST ?= $(BUILD)/pcs_lane/parasitics/fast.spef

# ============================================================================
# Verdict wrapper
# ============================================================================
# $(1) check name, $(2) command. The log keeps the tool's chatter; the
# verdict, figures and findings are shown. A tool that stops without a
# verdict line fails.
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL|rules:|scan:|scan_shift:|reset_x:|flat_timing:)' $(CHECKS)/$(1).log; \
	  if ! grep -qE '^(PASS|FAIL)' $(CHECKS)/$(1).log; then \
	    tail -5 $(CHECKS)/$(1).log; echo "FAIL $(1): stopped without a verdict"; status=1; \
	  fi; \
	  exit $$status
endef

# $(1) check name, $(2) command that must fail on its bad input
define expect_failure
	@mkdir -p $(CHECKS)/selftest
	@if $(2) > $(CHECKS)/selftest/$(1).log 2>&1; then \
	  echo "FAIL selftest $(1): the bad input passed"; exit 1; \
	fi
	@grep -m1 '^FAIL' $(CHECKS)/selftest/$(1).log || { echo "FAIL selftest $(1): no FAIL line"; exit 1; }
	@echo "PASS selftest $(1): bad input rejected"
endef

# $(1) check name, $(2) command that must pass on its clean counterpart
define expect_pass
	@mkdir -p $(CHECKS)/selftest
	@$(2) > $(CHECKS)/selftest/$(1).log 2>&1 || { grep '^FAIL' $(CHECKS)/selftest/$(1).log; echo "FAIL selftest $(1): the clean input failed"; exit 1; }
	@echo "PASS selftest $(1): clean input accepted"
endef

.PHONY: checks check-rules-lane check-rules-top check-padding-lane check-padding-top \
        check-figures-lane check-figures-top check-scan-lane check-scan-top \
        check-reset-x check-flat-timing check-selftest

checks: check-reset-x check-padding-lane check-figures-lane check-scan-lane

# ============================================================================
# Manufacturability rules and figures
# ============================================================================
check-rules-lane:
	$(call run_check,rules_lane,LEVEL=pcs_lane DATABASE=$(LANE_FINAL_DB) $(OPENROAD) -exit -no_init scripts/check_rules.tcl)

check-rules-top:
	$(call run_check,rules_top,LEVEL=pcs_top DATABASE=$(TOP_FINAL_DB) BLOCK_LIBS=$(TOP_BLOCK_LIB) $(OPENROAD) -exit -no_init scripts/check_rules.tcl)

check-padding-lane:
	$(call run_check,padding_lane,LEVEL=pcs_lane RULES=padding DATABASE=$(LANE_PLACED_DB) $(OPENROAD) -exit -no_init scripts/check_rules.tcl)

check-padding-top:
	$(call run_check,padding_top,LEVEL=pcs_top RULES=padding DATABASE=$(TOP_PLACED_DB) $(OPENROAD) -exit -no_init scripts/check_rules.tcl)

check-figures-lane:
	$(call run_check,figures_lane,LEVEL=pcs_lane DATABASE=$(LANE_FIGURES_DB) SPEF=$(LANE_FIGURES_SPEF) SDC=constraints/pcs_lane_func.sdc $(OPENROAD) -exit -no_init scripts/report_figures.tcl)

check-figures-top:
	$(call run_check,figures_top,LEVEL=pcs_top DATABASE=$(TOP_FIGURES_DB) SPEF=$(TOP_FIGURES_SPEF) SDC=constraints/pcs_top_func.sdc \
	  BLOCK_LIBS=$(TOP_BLOCK_LIB) $(OPENROAD) -exit -no_init scripts/report_figures.tcl)

# ============================================================================
# Scan shift
# ============================================================================
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --models sim/fakeregfile_64x64.v \
              --high scan_en --high scan_mode --high core_rst_n

check-scan-lane:
	$(call run_check,scan_chains_lane,DATABASE=$(LANE_SCAN_DB) OUTPUT_DIR=$(CHECKS)/scan/pcs_lane $(OPENROAD) -exit -no_init scripts/scan_chains.tcl)
	$(call run_check,scan_shift_lane,$(SCAN_SHIFT) --level pcs_lane --top pcs_lane --clock core_clk \
	  --netlist $(CHECKS)/scan/pcs_lane/netlist.v --chains $(CHECKS)/scan/pcs_lane/chains.txt --work $(CHECKS)/scan/pcs_lane)

# The top's chains run through the four lanes, so the lane's chains come first.
check-scan-top: check-scan-lane
	$(call run_check,scan_chains_top,DATABASE=$(TOP_SCAN_DB) OUTPUT_DIR=$(CHECKS)/scan/pcs_top \
	  PARTITION_CHAINS=$(CHECKS)/scan/pcs_lane/chains.txt $(OPENROAD) -exit -no_init scripts/scan_chains.tcl)
	$(call run_check,scan_shift_top,$(SCAN_SHIFT) --level pcs_top --top pcs_top --clock core_clk --clock apb_clk --high apb_rst_n \
	  --netlist $(CHECKS)/scan/pcs_top/netlist.v $(CHECKS)/scan/pcs_lane/netlist.v \
	  --chains $(CHECKS)/scan/pcs_top/chains.txt --work $(CHECKS)/scan/pcs_top)

# ============================================================================
# Four-state reset
# ============================================================================
# Icarus cannot read the GF package's array parameters, so the RTL is first
# elaborated by Yosys (processes only, no optimisation, hierarchy kept) and the
# result is simulated with the project's own macro and cell models.
RESET_X := $(CHECKS)/reset_x
RTL_ALL := rtl/lane/pcs_gf_pkg.sv $(filter-out rtl/lane/pcs_gf_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)))
RTL_LANE_ONLY := rtl/lane/pcs_gf_pkg.sv $(filter-out rtl/lane/pcs_gf_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))
SIM_MODELS := sim/fakeregfile_64x64.v sim/asap7_cells.v

$(RESET_X)/%_rtl.v: $(RTL_ALL) $(SIM_MODELS)
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -l $(RESET_X)/$*_yosys.log -p "read_verilog -lib $(SIM_MODELS); \
	  read_slang --keep-hierarchy $(if $(filter pcs_lane,$*),$(RTL_LANE_ONLY),$(RTL_ALL)) --top $*; \
	  hierarchy -top $*; proc; write_verilog -noattr $@"

check-reset-x: $(RESET_X)/pcs_top_rtl.v $(RESET_X)/pcs_lane_rtl.v
	iverilog -g2012 -o $(RESET_X)/pcs_top.vvp -s pcs_top_reset_x_tb $< $(SIM_MODELS) tb/reset_x/pcs_top_reset_x_tb.sv
	iverilog -g2012 -o $(RESET_X)/pcs_lane.vvp -s pcs_lane_reset_x_tb $(RESET_X)/pcs_lane_rtl.v $(SIM_MODELS) tb/reset_x/pcs_lane_reset_x_tb.sv
	$(call run_check,reset_x_top,vvp -n $(RESET_X)/pcs_top.vvp)
	$(call run_check,reset_x_lane,vvp -n $(RESET_X)/pcs_lane.vvp)

# ============================================================================
# Flat timing
# ============================================================================
FLAT_TIMING = TOP=$(1) LANE=$(2) TOP_NETLIST=$(3) LANE_NETLIST=$(4) TOP_SPEF_SLOW=$(5) TOP_SPEF_FAST=$(6) \
              LANE_SPEF_SLOW=$(7) LANE_SPEF_FAST=$(8) SDC=$(9) REPORT=$(CHECKS)/$(1)_boundary.rpt \
              $(STA) -no_splash -exit scripts/flat_timing.tcl

check-flat-timing:
	$(call run_check,flat_timing,$(call FLAT_TIMING,pcs_top,pcs_lane,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SPEF_SLOW),$(FLAT_TOP_SPEF_FAST),$(FLAT_LANE_SPEF_SLOW),$(FLAT_LANE_SPEF_FAST),constraints/pcs_top_func.sdc))

# ============================================================================
# Self-test on bad inputs
# ============================================================================
RULES_CASE := $(CASES)/check_rules_bad
FLAT_CASE  := $(CASES)/flat_timing_bad
FLAT_WORK  := $(CHECKS)/flat
KIT_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(CHECKS)/rules_%.odb: $(RULES_CASE)/layout.tcl $(RULES_CASE)/netlist.v
	@mkdir -p $(@D)
	VARIANT=$* DATABASE=$@ $(OPENROAD) -exit -no_init $< > $(CHECKS)/rules_$*.log 2>&1

# Small two-level design: synthesis, placement and placement parasitics
$(FLAT_WORK)/flat_top.spef: $(FLAT_CASE)/hierarchy.v $(FLAT_CASE)/synth.ys $(FLAT_CASE)/place.tcl
	@mkdir -p $(FLAT_WORK)
	for family in AO INVBUF OA SIMPLE; do \
	  zcat $(KIT_LIBS)/asap7sc7p5t_$${family}_RVT_SS_nldm_2*.lib.gz > $(FLAT_WORK)/$$family.lib; done
	TMPDIR=/tmp $(YOSYS) -q -l $(FLAT_WORK)/synth.log -s $(FLAT_CASE)/synth.ys
	LEVEL=flat_lane $(OPENROAD) -exit -no_init $(FLAT_CASE)/place.tcl > $(FLAT_WORK)/flat_lane.log 2>&1
	LEVEL=flat_top $(OPENROAD) -exit -no_init $(FLAT_CASE)/place.tcl > $(FLAT_WORK)/flat_top.log 2>&1

# Placement estimates leave some nets of the small design unannotated.
FLAT_SMALL = MAX_UNANNOTATED=100 $(call FLAT_TIMING,flat_top,flat_lane,$(FLAT_WORK)/flat_top.v,$(FLAT_WORK)/flat_lane.v,$(FLAT_WORK)/flat_top.spef,$(FLAT_WORK)/flat_top.spef,$(FLAT_WORK)/flat_lane.spef,$(FLAT_WORK)/flat_lane.spef,$(1))

$(CHECKS)/scan_case.odb: $(CASES)/scan_shift_bad/database.tcl $(CASES)/scan_shift_bad/netlist.v
	@mkdir -p $(@D)
	DATABASE=$@ $(OPENROAD) -exit -no_init $< > $(CHECKS)/scan_case.log 2>&1

check-selftest: $(CHECKS)/rules_bad.odb $(CHECKS)/rules_clean.odb $(CHECKS)/scan_case.odb $(FLAT_WORK)/flat_top.spef
	$(call expect_failure,rules,LEVEL=pcs_top DATABASE=$(CHECKS)/rules_bad.odb $(OPENROAD) -exit -no_init scripts/check_rules.tcl)
	$(call expect_pass,rules,LEVEL=pcs_top DATABASE=$(CHECKS)/rules_clean.odb $(OPENROAD) -exit -no_init scripts/check_rules.tcl)
	$(call expect_failure,rules_unrouted,LEVEL=pcs_top DATABASE=$(LANE_PLACED_DB) $(OPENROAD) -exit -no_init scripts/check_rules.tcl)
	$(call expect_failure,figures,LEVEL=pcs_top DATABASE=$(CHECKS)/rules_bad.odb SDC=$(RULES_CASE)/constraints.sdc \
	  $(OPENROAD) -exit -no_init scripts/report_figures.tcl)
	$(call expect_failure,scan_chains,DATABASE=$(CHECKS)/scan_case.odb OUTPUT_DIR=$(CHECKS)/selftest/scan_chains \
	  $(OPENROAD) -exit -no_init scripts/scan_chains.tcl)
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py --level scan_case --top scan_case --clock core_clk \
	  --high core_rst_n --high scan_en --high scan_mode --netlist $(CASES)/scan_shift_bad/netlist.v \
	  --chains $(CASES)/scan_shift_bad/chains.txt --work $(CHECKS)/selftest/scan_shift)
	@mkdir -p $(RESET_X)
	iverilog -g2012 -o $(RESET_X)/lane_bad.vvp -s pcs_lane_reset_x_tb $(CASES)/reset_x_bad/pcs_lane.sv tb/reset_x/pcs_lane_reset_x_tb.sv
	$(call expect_failure,reset_x,vvp -n $(RESET_X)/lane_bad.vvp)
	$(call expect_pass,flat_timing,$(call FLAT_SMALL,$(FLAT_CASE)/good.sdc))
	$(call expect_failure,flat_timing,$(call FLAT_SMALL,$(FLAT_CASE)/bad.sdc))
	@patch -s -o - scripts/flat_timing.tcl $(FLAT_CASE)/single_copy.patch > $(FLAT_WORK)/flat_timing_single_copy.tcl
	$(call expect_failure,flat_timing_single_copy,$(subst scripts/flat_timing.tcl,$(FLAT_WORK)/flat_timing_single_copy.tcl,$(call FLAT_SMALL,$(FLAT_CASE)/good.sdc)))
	$(call expect_failure,flat_timing_spef,$(call FLAT_TIMING,flat_top,flat_lane,$(FLAT_WORK)/flat_top.v,$(FLAT_WORK)/flat_lane.v,$(FLAT_WORK)/flat_top.spef,$(FLAT_WORK)/missing.spef,$(FLAT_WORK)/flat_lane.spef,$(FLAT_WORK)/flat_lane.spef,$(FLAT_CASE)/good.sdc))
