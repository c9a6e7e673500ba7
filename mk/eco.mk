# ----------------------------------------------------------------------------
# eco.mk : release 1.1, LOCK_LOST as a functional ECO on the routed top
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
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv constraints/*.sdc flow/common/*.mk flow/pcs_top/config.mk))

$(ECO_SOURCE)/stamp: $(ECO_SOURCE_FILES) $(ECO_PATCHES)/rtl.patch $(wildcard $(ECO_PATCHES)/bench.patch)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCHES)/rtl.patch
	$(if $(wildcard $(ECO_PATCHES)/bench.patch),patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCHES)/bench.patch)
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/stamp
