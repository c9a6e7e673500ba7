# ----------------------------------------------------------------------------
# synth.mk : ORFS synthesis settings shared by both levels
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ============================================================================
# Platform and libraries
# ============================================================================
export PLATFORM        = asap7

# LVT comes first, so flops and clock buffers are LVT. RVT is loaded only for
# the clock gate ICGx1_ASAP7_75t_R and is otherwise barred below.
export ASAP7_USE_VT    = LVT SLVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The platform's default corner is the fast one.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are later swapped for
# SDFH. The platform assigns this list itself, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND      = slang
# GF(2^8) constant tables are built by nested loops in functions, which run
# past slang's default of 4,000 unrolled iterations.
export SYNTH_SLANG_ARGS        = --unroll-limit=1000000

# Every module is kept, small ones too, so cells carry their unit's name for
# counts, placement and reports.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock adder map (FAx1, HAxp5) builds slow carry chains on this kit, so
# adders stay with the rest of the logic and are mapped once, by delay, against
# the libraries.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ============================================================================
# Threads
# ============================================================================
export NUM_CORES               = 4
