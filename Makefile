# Transomlight-MKL: synthesis, layout and sign-off of mkl_tile and mkl_top

# The RTL lists are those of the sign-off design files.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/mkl_tile.json)
TOP_RTL := $(call design_files,designs/mkl_top.json)

.PHONY: all synth synth-tile synth-top
all: synth

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include flow/proofs.mk

# Synthesis
synth: synth-tile synth-top
synth-tile: build/mkl_tile/synth/mkl_tile.v
synth-top: build/mkl_top/synth/mkl_top.v

# Layout stages by level, as floorplan-tile or place-top
%-tile: mkl_tile-% ;
%-top: mkl_top-% ;

# Model
.PHONY: model
model:
	python3 -m pytest -q model

# Sign-off
# The tile's early checks judge its placed layout. The top is judged on its synthesized netlist until it
# places: then give EARLY_TOP=build/mkl_top/place.def.
SIGNOFF = signoff run
SIGNOFF_CORES ?= 4
# --release for the release bars
SIGNOFF_FLAGS ?=
RELEASE_RUN ?= release
EARLY_TOP ?= build/mkl_top/synth/mkl_top.v

.PHONY: signoff signoff-tile signoff-top early early-tile early-top sources
# make signoff rebuilds both levels to GDS and their views, runs the sign-off command on each, one at
# a time, and then our own checks on the final data.
signoff: signoff-top
	$(MAKE) -k checks flat-timing-parasitics-bad CHECK_STAGE=final CLOCK_STAGE=final CLOCK_PARASITICS=signoff

signoff-tile:
	$(MAKE) mkl_tile-finish mkl_tile-views
	$(SIGNOFF) signoff/mkl_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

signoff-top: signoff-tile
	$(MAKE) mkl_top-finish mkl_top-views
	$(SIGNOFF) signoff/mkl_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

# A release: the whole sign-off with the release bars, our own checks, the hand-off folders, and then the
# hand-off views against the layout. RELEASE_FLAGS="--release --record" also renews runs/signoff.csv.
.PHONY: release
RELEASE_FLAGS ?= --release
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)"
	$(MAKE) handoff HANDOFF_RUN=$(RELEASE_RUN)
	$(MAKE) check-views

early: early-tile early-top

early-tile: build/mkl_tile/place.def
	$(SIGNOFF) signoff/mkl_tile.toml --early build/mkl_tile/place.def

early-top: $(EARLY_TOP)
	$(SIGNOFF) signoff/mkl_top.toml --early $(EARLY_TOP)

sources:
	$(SIGNOFF) signoff/mkl_tile.toml --only lock,design,bench
	$(SIGNOFF) signoff/mkl_top.toml --only lock,design,bench

# CI
# The source checks of each level run beside the layout: sign-off's lock, design, bench, coverage and
# mutants at both levels, and the flow at full size through detailed routing with the early checks, the
# floorplan and scan check, the bad cases of our own checks, equivalence of each level's last netlist, and
# sign-off's structure check of each final netlist. That netlist is written from the DEF, where an inner net
# can carry a port's name: the layout tool's own netlist renames it, and equivalence passed on that, while
# the netlist from the DEF tied 278 output ports to inner nets (structure and equivalence failed in sign-off).
CI_DIR = build/ci

.PHONY: ci ci-sources-tile ci-sources-top ci-layout
CI_PARTS = ci-sources-tile ci-sources-top ci-layout

ci:
	@mkdir -p $(CI_DIR)
	@for part in $(CI_PARTS); do \
	  { $(MAKE) --no-print-directory $$part > $(CI_DIR)/$$part.log 2>&1; echo $$? > $(CI_DIR)/$$part.status; } & \
	done; wait
	@passed=0; failed=0; \
	  for part in $(CI_PARTS); do \
	    echo "== $$part"; tail -n 30 $(CI_DIR)/$$part.log; \
	    if [ "$$(cat $(CI_DIR)/$$part.status)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$part"; \
	    else failed=$$((failed + 1)); echo "FAIL $$part (log: $(CI_DIR)/$$part.log)"; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; test $$failed = 0

ci-sources-tile:
	$(SIGNOFF) signoff/mkl_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mkl_tile -j $(SIGNOFF_CORES)

# The top's bench, coverage and mutants are CI's longest part (36 minutes at 4 cores), and the layout part is
# done after about 9, so the top gets more cores.
CI_TOP_CORES ?= 8
ci-sources-top:
	$(SIGNOFF) signoff/mkl_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mkl_top -j $(CI_TOP_CORES)

ci-layout:
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check
	python3 tests/unit/gen_mkl_top_reset.py --check
	$(MAKE) lint lint-bad
	$(MAKE) proofs proofs-bad
	$(MAKE) unit
	$(MAKE) check-floorplan-bad
	$(MAKE) ci-flow
	$(MAKE) checks-bad
	$(MAKE) check-reset-copies
	$(MAKE) handoff-sdc-bad handoff-views-bad
	$(MAKE) early-tile early-top EARLY_TOP=build/mkl_top/place.def
	$(MAKE) check-floorplan
	$(MAKE) equiv-tile EQUIV_TILE=build/mkl_tile/final.v
	$(MAKE) equiv-top EQUIV_TOP=build/mkl_top/final.v
	$(MAKE) check-reset-copies RESET_COPIES_NETLIST=build/mkl_top/final.v
	$(SIGNOFF) signoff/mkl_tile.toml --only structure --out $(CI_DIR)/structure_mkl_tile -j $(SIGNOFF_CORES)
	$(SIGNOFF) signoff/mkl_top.toml --only structure --out $(CI_DIR)/structure_mkl_top -j $(SIGNOFF_CORES)
