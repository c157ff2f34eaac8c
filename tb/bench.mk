# =============================================================================
# bench.mk : top-level testbench build and runs
# =============================================================================

BENCH_BUILD    := $(BUILD)/tb
BENCH_THREADS  ?= 3
BENCH_PERIOD   := 0.8889
BENCH_TESTS    := workload replay taploss window trace alignment resets apb rate search_error credit_gap align_record

# File lists from design.json, or from the folders until it exists
BENCH_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv)
BENCH_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null || echo tb/shispare_la_model.sv tb/shispare_la_tb.sv)
BENCH_MODELS   := $(wildcard tb/models/*.sv)

.PHONY: bench bench-build FORCE
FORCE:

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The build is redone when the content of a source changes, never for a date
# alone: it depends on a stamp that flow/stamp.sh rewrites only then.
$(BENCH_BUILD)/inputs.sha256: FORCE
	@flow/stamp.sh $@ "$(BENCH_THREADS)" $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tb/bench.mk

$(BENCH_BUILD)/obj/bench: $(BENCH_BUILD)/inputs.sha256
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(BENCH_THREADS) --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
	  --top-module shispare_la_tb -Itb --Mdir $(BENCH_BUILD)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1

bench-build: $(BENCH_BUILD)/obj/bench

# -----------------------------------------------------------------------------
# Runs, one verdict line each
# -----------------------------------------------------------------------------

bench: $(BENCH_BUILD)/obj/bench
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/run.$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/run.$$test.log | tail -1); \
	  last=$$(grep -vE '^(FIGURE |- )' $(BENCH_BUILD)/run.$$test.log | grep -v '^$$' | tail -1); \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; verdict="$${verdict:-BENCH FAIL: no verdict}"; fi; \
	  printf "%-12s %6.1f s  %s\n" $$test $$seconds "$$verdict"; \
	done; \
	exit $$failed
