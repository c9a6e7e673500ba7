# ----------------------------------------------------------------------------
# bench.mk : top bench runs kept out of CI
# ----------------------------------------------------------------------------

BENCH_DESIGN  ?= designs/pcs_top.json
BENCH_DIR     := $(BUILD)/bench/$(basename $(notdir $(BENCH_DESIGN)))
BENCH_THREADS ?= 4
RELOCK_RESET_CASES ?= top_relock,top_relock

# ============================================================================
# Bench build as the sign-off builds it
# ============================================================================
# Sources, macro models and bench files are read from the design file, so
# that the build follows its lists. The kit cells that the RTL instantiates
# take the project's own models.
BENCH_SOURCES = sim/asap7_cells.v $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join([m["model"] for m in d["macros"] if m["model"].startswith("sim/")] + d["files"] + d["bench"]["files"]))' \
  $(BENCH_DESIGN))

BENCH_BINARY := $(BENCH_DIR)/obj/bench

.PHONY: bench-build bench-relock-resets

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH_DIR)/obj --top-module pcs_top_tb -o bench \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# ============================================================================
# Core reset in each cycle of a relock in traffic
# ============================================================================
bench-relock-resets: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=relock_resets +case=$(RELOCK_RESET_CASES) +watchdog=2000000 +period_ns=1 \
	    > $(BENCH_DIR)/relock_resets.log 2>&1; \
	  end=$$(date +%s.%N); \
	  grep -E '^(relock_resets|ERROR)' $(BENCH_DIR)/relock_resets.log | tail -12; \
	  awk -v start=$$start -v end=$$end 'BEGIN { printf "bench-relock-resets: %.1f s wall time\n", end - start }'; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/relock_resets.log | grep -v '^$$' | tail -1); \
	  echo "$$last"; \
	  [ "$$last" = "BENCH PASS" ]
