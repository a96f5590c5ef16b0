# Physical stages of each level. Each stage is a layout script that reads
# the previous checkpoint and writes its own; it reruns when the content of
# its inputs changes, whatever their dates.

FLOW_LEVELS := mkl_tile mkl_top
FLOW_THREADS ?= $(PNR_THREADS)
FINISH_FROM ?= eco
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)

flow_floorplan_scripts := flow/common.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
flow_place_scripts := flow/common.tcl flow/scenes.tcl flow/place.tcl flow/slices.tcl flow/scan_stitch.tcl
flow_route_scripts := flow/common.tcl flow/scenes.tcl

mkl_tile_pins := flow/pins/mkl_tile.pins
mkl_top_pins := flow/pins/mkl_top_south.pins
mkl_tile_macros :=
mkl_top_macros := build/mkl_tile/views/mkl_tile.lef build/mkl_tile/views/mkl_tile_ss.lib \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

flow_environment = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(FLOW_THREADS) \
  NETLIST=build/$(1)/synth/$(1).v SDC=constraints/$(1).sdc FROM=$(FINISH_FROM)

# The tool's own settings of a stage, in the file that tools/tools.mk names by
# PNR_HOOK_<level>_<stage>, if it names one
flow_hook = $(PNR_HOOK_$(1)_$(2))

# Each run ends its log with its wall time, which CI's budget is planned on.
# $(call flow_stage_run,LEVEL,SCRIPT[,CHECKPOINT])
define flow_stage_run
	@test -n "$(PNR)" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(2), log in build/$(1)/logs/$(2).log"
	@start=$$$$(date +%s); $(call flow_environment,$(1)) HOOK=$(call flow_hook,$(1),$(2)) $(PNR) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; rm -f build/$(1)/$(or $(3),$(2)).odb; exit 1; }; \
	  echo "flow: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s" | tee -a build/$(1)/logs/$(2).log
endef

# Each stage hangs on a stamp of its inputs' content.
define flow_level
build/$(1)/logs/floorplan.inputs: build/$(1)/synth/$(1).v constraints/$(1).sdc flow/$(1).tcl \
  $(flow_floorplan_scripts) $($(1)_pins) $($(1)_macros) $(call flow_hook,$(1),floorplan) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),)
build/$(1)/logs/place.inputs: build/$(1)/floorplan.odb constraints/$(1).sdc flow/$(1).tcl \
  $(flow_place_scripts) $($(1)_macros) $(call flow_hook,$(1),place) FORCE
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

# clock tree, routing, ECO and fill, each from the stage before
$(call flow_late_stage,$(1),cts,place)
$(call flow_late_stage,$(1),groute,cts)
$(call flow_late_stage,$(1),droute,groute)
$(call flow_late_stage,$(1),eco,droute)
$(call flow_late_stage,$(1),finish,$(FINISH_FROM),final)
build/$(1)/final.v: build/$(1)/final.odb ;

build/$(1)/final.gds: build/$(1)/final.def flow/stream.py $($(1)_block_gds)
	@echo "flow: $(1) GDS, log in build/$(1)/logs/stream.log"
	@$(STREAM_PYTHON) flow/stream.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(flow_cell_lefs) $(filter %.lef,$($(1)_macros)) \
	    --gds $(flow_cell_gds) $($(1)_block_gds) --allow-empty 'fakeram*' --blocks 'mkl_tile' --out $$@ > build/$(1)/logs/stream.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/stream.log; rm -f $$@; exit 1; }
	@tail -n 1 build/$(1)/logs/stream.log

doc/img/$(1).png: build/$(1)/final.def flow/final_picture.tcl
	$$(call flow_picture,$(1),$$<,$$@,flow/final_picture.tcl)

.PHONY: $(1)-cts $(1)-groute $(1)-droute $(1)-eco $(1)-finish
$(1)-cts: build/$(1)/cts.odb
$(1)-groute: build/$(1)/groute.odb
$(1)-droute: build/$(1)/droute.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-finish: build/$(1)/final.odb build/$(1)/final.gds doc/img/$(1).png
endef

# $(call flow_late_stage,LEVEL,SCRIPT,PREVIOUS[,CHECKPOINT])
define flow_late_stage
build/$(1)/logs/$(2).inputs: build/$(1)/$(3).odb constraints/$(1).sdc flow/$(1).tcl flow/$(2).tcl \
  $(flow_route_scripts) $($(1)_macros) $(call flow_hook,$(1),$(2)) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$(3))
build/$(1)/$(or $(4),$(2)).odb: build/$(1)/logs/$(2).inputs
	$(call flow_stage_run,$(1),$(2),$(4))
build/$(1)/$(or $(4),$(2)).def: build/$(1)/$(or $(4),$(2)).odb ;
endef

flow_cell_lefs := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
flow_cell_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
mkl_tile_block_gds :=
mkl_top_block_gds := build/mkl_tile/final.gds

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# pin maps
flow/pins/mkl_tile.pins flow/pins/mkl_top_south.pins &: flow/pins/generate.py flow/mkl_tile.tcl flow/mkl_top.tcl
	python3 flow/pins/generate.py

# Views of each level
# The tile's timing views are what the top's synthesis, layout and sign-off read, and what the integrator
# receives. Each is written from the final database on sign-off's own parasitics of its corner, one corner a
# session (several corners in one session give the fast view the slow clock to output). The parasitics come
# from a run of sign-off's extraction alone, in a folder of its own. The top's timing views need its whole
# sign-off run, so make handoff writes them, and the flow gives only its abstract.
EXTRACTION_CORES ?= $(SIGNOFF_CORES)
extraction_dir = build/$(1)/extraction

define flow_level_extraction
build/$(1)/logs/extraction.inputs: build/$(1)/final.def build/$(1)/final.gds signoff/$(1).toml FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),)
$(call extraction_dir,$(1))/parasitics/SS.spef $(call extraction_dir,$(1))/parasitics/TT.spef \
  $(call extraction_dir,$(1))/parasitics/FF.spef &: build/$(1)/logs/extraction.inputs
	@echo "flow: $(1) sign-off's extraction, log in build/$(1)/logs/extraction.log"
	@$$(SIGNOFF) signoff/$(1).toml --only parasitics --out $(call extraction_dir,$(1)) -j $$(EXTRACTION_CORES) \
	    > build/$(1)/logs/extraction.log 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^PASS  parasitics" build/$(1)/logs/extraction.log; then \
	    tail -n 20 build/$(1)/logs/extraction.log; rm -f $(call extraction_dir,$(1))/parasitics/*.spef; exit 1; fi
	@grep "^PASS  parasitics" build/$(1)/logs/extraction.log
endef
$(eval $(call flow_level_extraction,mkl_tile))

build/mkl_tile/logs/views.inputs: build/mkl_tile/final.odb $(foreach corner,SS TT FF,$(call extraction_dir,mkl_tile)/parasitics/$(corner).spef) \
  constraints/mkl_tile.sdc flow/views.tcl flow/common.tcl flow/mkl_tile.tcl $(call flow_hook,mkl_tile,views) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
build/mkl_tile/views/mkl_tile.lef build/mkl_tile/views/mkl_tile_ss.lib build/mkl_tile/views/mkl_tile_ff.lib \
  build/mkl_tile/views/mkl_tile_tt.lib &: build/mkl_tile/logs/views.inputs
	@mkdir -p build/mkl_tile/views
	$(call flow_views,mkl_tile,SS,VIEWS_LEF=1 VIEWS_SPEF=$(call extraction_dir,mkl_tile)/parasitics/SS.spef)
	$(call flow_views,mkl_tile,FF,VIEWS_SPEF=$(call extraction_dir,mkl_tile)/parasitics/FF.spef)
	$(call flow_views,mkl_tile,TT,VIEWS_SPEF=$(call extraction_dir,mkl_tile)/parasitics/TT.spef)

build/mkl_top/logs/views.inputs: build/mkl_top/final.odb constraints/mkl_top.sdc flow/views.tcl flow/common.tcl \
  flow/mkl_top.tcl $(mkl_top_macros) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
build/mkl_top/views/mkl_top.lef: build/mkl_top/logs/views.inputs
	@mkdir -p build/mkl_top/views
	$(call flow_views,mkl_top,SS,VIEWS_LEF=1)

.PHONY: mkl_tile-views mkl_top-views
mkl_tile-views: build/mkl_tile/views/mkl_tile.lef build/mkl_tile/views/mkl_tile_ss.lib
mkl_top-views: build/mkl_top/views/mkl_top.lef

# $(call flow_views,LEVEL,CORNER,SETTINGS)
define flow_views
	@echo "flow: $(1) views at $(2), log in build/$(1)/logs/views_$(2).log"
	@$(call flow_environment,$(1)) CORNER=$(2) TIMING_VIEWS=1 HOOK=$(call flow_hook,$(1),views) $(3) \
	  $(PNR) flow/views.tcl > build/$(1)/logs/views_$(2).log 2>&1 || { tail -n 30 build/$(1)/logs/views_$(2).log; exit 1; }
	@grep -h '^views: ' build/$(1)/logs/views_$(2).log || true
endef

.PHONY: views
views: mkl_tile-views mkl_top-views

# pictures
picture_width_mkl_tile := 240
picture_width_mkl_top := 200
doc/img/%_place.png: build/%/place.def flow/picture.tcl
	$(call flow_picture,$*,$<,$@,flow/picture.tcl)

# $(call flow_picture,LEVEL,DEF,PICTURE,SCRIPT)
define flow_picture
	@test -n "$(OPENROAD)" || { echo "flow: OPENROAD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(dir $(3))
	LEVEL=$(1) DEF=$(2) PICTURE=$(3) WIDTH=$(picture_width_$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(4) > build/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/picture.log; exit 1; }
endef

# Floorplan and scan targets on the placed design, and once on a bad case
# that must fail
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/mkl_tile/place.def build/mkl_top/place.def
	python3 scripts/check_floorplan.py --level mkl_tile --def build/mkl_tile/place.def
	python3 scripts/check_floorplan.py --level mkl_top --def build/mkl_top/place.def

check-floorplan-bad:
	@python3 scripts/check_floorplan.py --level mkl_tile --def tests/cases/floorplan_bad/mkl_tile.def \
	    --settings tests/cases/floorplan_bad/mkl_tile.tcl | grep -E "^FAIL|failed$$" \
	  | tee -a /dev/stderr | grep -qE "^check_floorplan mkl_tile: [1-9][0-9]* failed$$" \
	  && echo "check_floorplan: the bad case fails, as it must" \
	  || { echo "check_floorplan: the bad case did not fail"; exit 1; }

# Layout CI
# Both levels at full size: the tile to its views, the top on them through the
# ECO on its routes, each judged by the log of that last routed stage.
.PHONY: ci-flow
ci-flow:
	$(MAKE) mkl_tile-finish mkl_tile-views
	$(MAKE) mkl_top-eco
	@status=0; \
	  python3 flow/ci_check.py mkl_tile build/mkl_tile/logs/eco.log || status=1; \
	  python3 flow/ci_check.py mkl_top build/mkl_top/logs/eco.log || status=1; \
	  grep -h "^flow: .* took" build/mkl_tile/logs/*.log build/mkl_top/logs/*.log; \
	  exit $$status
