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
EARLY_TOP ?= build/mkl_top/synth/mkl_top.v

.PHONY: signoff signoff-tile signoff-top early early-tile early-top sources
signoff: signoff-tile signoff-top

signoff-tile:
	$(SIGNOFF) signoff/mkl_tile.toml

signoff-top: signoff-tile
	$(SIGNOFF) signoff/mkl_top.toml

early: early-tile early-top

early-tile: build/mkl_tile/place.def
	$(SIGNOFF) signoff/mkl_tile.toml --early build/mkl_tile/place.def

early-top: $(EARLY_TOP)
	$(SIGNOFF) signoff/mkl_top.toml --early $(EARLY_TOP)

sources:
	$(SIGNOFF) signoff/mkl_tile.toml --only lock,design,bench
	$(SIGNOFF) signoff/mkl_top.toml --only lock,design,bench

# CI
# The equivalence check takes the last netlist that the layout flow has written for each level.
.PHONY: ci
ci: model unit sources early check-floorplan-bad
	$(MAKE) equiv-tile EQUIV_TILE=build/mkl_tile/place.v
	$(MAKE) equiv-top
