# =============================================================================
# Makefile : Shispare-LA build, checks and hand-off views
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
THREADS      ?= 8
SIGNOFF      ?= signoff
CONFIG       := signoff/shispare_la.toml
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

.PHONY: all ci signoff model bench lint

all: ci

# -----------------------------------------------------------------------------
# Fragments by area
# -----------------------------------------------------------------------------

include tb/bench.mk
include tb/switch.mk
include tb/reset.mk
include model/model.mk
include flow/flow.mk
include flow/scan.mk

# -----------------------------------------------------------------------------
# RTL lint
# -----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
	  tb/models/fakeregfile_128x64.sv $(RTL_FILES) --top-module shispare_la

# -----------------------------------------------------------------------------
# Continuous integration: sign-off function groups, flow through placement
# -----------------------------------------------------------------------------

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)
	$(MAKE) check-floorplan check-floorplan-fault check-bumps check-bumps-fault

# -----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# -----------------------------------------------------------------------------

OWN_CHECKS := check-bumps check-bumps-fault four-state four-state-fault mode-switch mode-switch-credit mode-switch-fault scan-sim scan-sim-fault \
              clock-report clock-report-fault layout-report layout-report-fault check-views check-views-fault check-cones check-cones-fault reset-release reset-release-fault mode-switch-netlist

# The own checks run even where sign-off fails, and the target fails if any
# of them does.
signoff: final views timing-final
	@failed=0; $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check > $(BUILD)/own_$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check (see $(BUILD)/own_$$check.log)"; failed=1; fi; \
	done; exit $$failed
