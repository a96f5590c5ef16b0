# Hand-off
# One folder a level under build/handoff, from the final layouts, their views and the parasitics of a whole
# sign-off run (HANDOFF_SIGNOFF holds a folder for each level). The timing views are written from the final
# database on that run's parasitics, one corner a session, so that they time as sign-off does.
HANDOFF_DIR = build/handoff
HANDOFF_RUN ?= handoff
HANDOFF_SIGNOFF ?= build/signoff

.PHONY: handoff handoff-sdc-bad handoff-views-bad
handoff: $(addprefix handoff-,$(FLOW_LEVELS))

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): build/$(1)/final.def build/$(1)/final.gds build/$(1)/final.odb build/$(1)/views/$(1).lef
	@mkdir -p $(HANDOFF_DIR)/work/$(1)/views
	@test -n "$(PNR)" || { echo "handoff: PNR is not set (tools/tools.mk)"; exit 1; }
	@for corner in SS TT FF; do \
	  echo "handoff: $(1) timing view at $$$$corner on sign-off's parasitics"; \
	  $(call flow_environment,$(1)) HOOK=$(call flow_hook,$(1),views) CORNER=$$$$corner TIMING_VIEWS=1 \
	    VIEWS_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$$$$corner.spef VIEWS_DIR=$(HANDOFF_DIR)/work/$(1)/views \
	    $(PNR) flow/views.tcl > $(HANDOFF_DIR)/work/$(1)/views/$$$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/views/$$$$corner.log; exit 1; }; \
	  grep '^views: ' $(HANDOFF_DIR)/work/$(1)/views/$$$$corner.log; \
	done
	$(call handoff_same_views_$(1))
	@LEVEL=$(1) DEF=build/$(1)/final.def TILE_LEF=build/mkl_tile/views/mkl_tile.lef OUT=$(HANDOFF_DIR)/work/$(1) \
	  $(OPENROAD) -no_splash -exit flow/handoff_netlist.tcl > $(HANDOFF_DIR)/work/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/netlist.log; exit 1; }
	@for mode in func shift; do \
	  python3 scripts/handoff_sdc.py --level $(1) --mode $$$$mode --netlist $(HANDOFF_DIR)/work/$(1)/$(1).v \
	    --spef-ss $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef --spef-ff $(HANDOFF_SIGNOFF)/$(1)/parasitics/FF.spef \
	    --out $(HANDOFF_DIR)/work/$(1) || exit 1; \
	done
	@python3 scripts/handoff.py --level $(1) --out $(HANDOFF_DIR)/$(1) --netlists $(HANDOFF_DIR)/work/$(1) \
	  --sdc $(HANDOFF_DIR)/work/$(1) --views $(HANDOFF_DIR)/work/$(1)/views --signoff $(HANDOFF_SIGNOFF)/$(1) --run $(HANDOFF_RUN)
endef
# The top was synthesized, laid out and signed off on the tile's views in build/mkl_tile/views, so the tile's
# hand-off views must be the same files.
define handoff_same_views_mkl_tile
	@for corner in ss tt ff; do \
	  cmp build/mkl_tile/views/mkl_tile_$$$$corner.lib $(HANDOFF_DIR)/work/mkl_tile/views/mkl_tile_$$$$corner.lib \
	    || { echo "handoff: the tile's $$$$corner view differs from the one that the top read"; exit 1; }; \
	done; echo "handoff: the tile's views are the ones that the top read"
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# A hand-off SDC that still sources the sign-off command's helper must fail.
handoff-sdc-bad:
	@python3 tests/cases/handoff_bad/generate.py
	$(call expect_failure,handoff_sdc,python3 scripts/handoff_sdc.py --level mkl_tile \
	  --check-only tests/cases/handoff_bad/names_helper.sdc,names the sign-off helper)

# Hand-off views on parasitics that leave out a loaded net (one net of the tile only) must stop.
handoff-views-bad: build/mkl_tile/final.odb
	@python3 tests/cases/handoff_bad/generate.py
	@mkdir -p $(CHECKS_DIR)/handoff_views_bad
	@$(call flow_environment,mkl_tile) CORNER=SS TIMING_VIEWS=1 \
	  VIEWS_SPEF=tests/cases/handoff_bad/one_net.spef VIEWS_DIR=$(CHECKS_DIR)/handoff_views_bad \
	  $(PNR) flow/views.tcl > $(CHECKS_DIR)/handoff_views_bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "but has no parasitics in" $(CHECKS_DIR)/handoff_views_bad.log \
	    && [ ! -e $(CHECKS_DIR)/handoff_views_bad/mkl_tile_ss.lib ]; then \
	    grep "but has no parasitics in" $(CHECKS_DIR)/handoff_views_bad.log; \
	    echo "handoff views: the bad case fails, as it must"; \
	  else echo "handoff views: the bad case did not fail as it must (log in $(CHECKS_DIR)/handoff_views_bad.log)"; exit 1; fi
