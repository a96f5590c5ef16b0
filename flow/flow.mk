# Physical stages of each level. Each stage is a layout script that reads
# the previous checkpoint and writes its own; it reruns when the content of
# its inputs changes, whatever their dates.

FLOW_LEVELS := mkl_tile mkl_top
FLOW_THREADS ?= $(PNR_THREADS)
TILE_VIEW_STAGE ?= place
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

flow_floorplan_scripts := flow/common.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
flow_place_scripts := flow/common.tcl flow/place.tcl flow/slices.tcl flow/scan_stitch.tcl

mkl_tile_pins := flow/pins/mkl_tile.pins
mkl_top_pins := flow/pins/mkl_top_south.pins
mkl_tile_macros :=
mkl_top_macros := build/mkl_tile/views/mkl_tile.lef build/mkl_tile/views/mkl_tile_ss.lib \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

flow_environment = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(FLOW_THREADS) \
  NETLIST=build/$(1)/synth/$(1).v SDC=constraints/$(1).sdc

define flow_stage_run
	@test -n "$(PNR)" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(2), log in build/$(1)/logs/$(2).log"
	@$(call flow_environment,$(1)) $(PNR) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; rm -f build/$(1)/$(2).odb; exit 1; }
endef

# Each stage hangs on a stamp of its inputs' content.
define flow_level
build/$(1)/logs/floorplan.inputs: build/$(1)/synth/$(1).v constraints/$(1).sdc flow/$(1).tcl \
  $(flow_floorplan_scripts) $($(1)_pins) $($(1)_macros) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),)
build/$(1)/logs/place.inputs: build/$(1)/floorplan.odb constraints/$(1).sdc flow/$(1).tcl \
  $(flow_place_scripts) $($(1)_macros) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),)

build/$(1)/floorplan.odb: build/$(1)/logs/floorplan.inputs
	$(call flow_stage_run,$(1),floorplan)
build/$(1)/place.odb: build/$(1)/logs/place.inputs
	$(call flow_stage_run,$(1),place)
build/$(1)/floorplan.def: build/$(1)/floorplan.odb ;
build/$(1)/place.def: build/$(1)/place.odb ;

.PHONY: $(1)-floorplan $(1)-place
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-place: build/$(1)/place.odb doc/img/$(1)_place.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# pin maps
flow/pins/mkl_tile.pins flow/pins/mkl_top_south.pins &: flow/pins/generate.py flow/mkl_tile.tcl flow/mkl_top.tcl
	python3 flow/pins/generate.py

# Views of the placed tile for the top, each corner in a session of its own
build/mkl_tile/logs/views.inputs: build/mkl_tile/$(TILE_VIEW_STAGE).odb constraints/mkl_tile.sdc flow/views.tcl \
  flow/common.tcl flow/mkl_tile.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(TILE_VIEW_STAGE))
build/mkl_tile/views/mkl_tile.lef build/mkl_tile/views/mkl_tile_ss.lib build/mkl_tile/views/mkl_tile_ff.lib \
  build/mkl_tile/views/mkl_tile_tt.lib &: build/mkl_tile/logs/views.inputs
	@mkdir -p build/mkl_tile/views
	$(call flow_views,SS)
	$(call flow_views,FF)
	$(call flow_views,TT)

define flow_views
	@echo "flow: mkl_tile views at $(1), log in build/mkl_tile/logs/views_$(1).log"
	@$(call flow_environment,mkl_tile) CORNER=$(1) STAGE=$(TILE_VIEW_STAGE) TIMING_VIEWS=1 $(PNR) flow/views.tcl > build/mkl_tile/logs/views_$(1).log 2>&1 \
	  || { tail -n 30 build/mkl_tile/logs/views_$(1).log; exit 1; }
endef

.PHONY: mkl_tile-views
mkl_tile-views: build/mkl_tile/views/mkl_tile.lef

# pictures
picture_width_mkl_tile := 240
picture_width_mkl_top := 200
doc/img/%_place.png: build/%/place.def flow/picture.tcl
	@test -n "$(OPENROAD)" || { echo "flow: OPENROAD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(@D)
	LEVEL=$* DEF=$< PICTURE=$@ WIDTH=$(picture_width_$*) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 build/$*/logs/picture.log; exit 1; }

# Floorplan and scan targets on the placed design, and once on a bad case
# that must fail
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/mkl_tile/place.def build/mkl_top/place.def
	python3 scripts/check_floorplan.py --level mkl_tile --def build/mkl_tile/place.def
	python3 scripts/check_floorplan.py --level mkl_top --def build/mkl_top/place.def

check-floorplan-bad:
	@python3 scripts/check_floorplan.py --level mkl_tile --def tests/cases/floorplan_bad/mkl_tile.def \
	    --settings tests/cases/floorplan_bad/mkl_tile.tcl | grep -E "^FAIL|failed$$" \
	  | tee /dev/stderr | grep -qE "^check_floorplan mkl_tile: [1-9][0-9]* failed$$" \
	  && echo "check_floorplan: the bad case fails, as it must" \
	  || { echo "check_floorplan: the bad case did not fail"; exit 1; }
