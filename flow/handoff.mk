# Hand-off
# One folder a level under build/handoff, from the final layouts, their views and the parasitics of a whole
# sign-off run (HANDOFF_SIGNOFF holds a folder for each level).
HANDOFF_DIR = build/handoff
HANDOFF_RUN ?= handoff
HANDOFF_SIGNOFF ?= build/signoff

.PHONY: handoff handoff-sdc-bad
handoff: $(addprefix handoff-,$(FLOW_LEVELS))

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): build/$(1)/final.def build/$(1)/final.gds build/$(1)/views/$(1).lef
	@mkdir -p $(HANDOFF_DIR)/work/$(1)
	@LEVEL=$(1) DEF=build/$(1)/final.def TILE_LEF=build/mkl_tile/views/mkl_tile.lef OUT=$(HANDOFF_DIR)/work/$(1) \
	  $(OPENROAD) -no_splash -exit flow/handoff_netlist.tcl > $(HANDOFF_DIR)/work/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/netlist.log; exit 1; }
	@for mode in func shift; do \
	  python3 scripts/handoff_sdc.py --level $(1) --mode $$$$mode --netlist $(HANDOFF_DIR)/work/$(1)/$(1).v \
	    --spef-ss $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef --spef-ff $(HANDOFF_SIGNOFF)/$(1)/parasitics/FF.spef \
	    --out $(HANDOFF_DIR)/work/$(1) || exit 1; \
	done
	@python3 scripts/handoff.py --level $(1) --out $(HANDOFF_DIR)/$(1) --netlists $(HANDOFF_DIR)/work/$(1) \
	  --sdc $(HANDOFF_DIR)/work/$(1) --signoff $(HANDOFF_SIGNOFF)/$(1) --run $(HANDOFF_RUN)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# A hand-off SDC that still sources the sign-off command's helper must fail.
handoff-sdc-bad:
	@python3 tests/cases/handoff_bad/generate.py
	$(call expect_failure,handoff_sdc,python3 scripts/handoff_sdc.py --level mkl_tile \
	  --check-only tests/cases/handoff_bad/names_helper.sdc,names the sign-off helper)
