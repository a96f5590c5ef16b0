# The project's own checks on the RTL, the netlists and the layouts, each
# with a target that runs it on its bad case under tests/cases and expects
# it to fail. The layout checks read the placed data until the final data
# is there: give CHECK_STAGE=final, CLOCK_STAGE=final.

CHECK_STAGE ?= place
CLOCK_STAGE ?= cts
CHECK_LEVELS := mkl_tile mkl_top
CHECKS_DIR := build/checks

.PHONY: checks checks-bad
checks: check-xprop check-slvt check-scan-shift check-clock check-slices check-drop-split flat-timing \
  check-reset-copies
checks-bad: check-xprop-bad check-slvt-bad check-scan-shift-bad check-clock-bad check-slices-bad \
  check-drop-split-bad flat-timing-bad check-reset-copies-bad

# $(call each_level,COMMAND): COMMAND with LEVEL set, for every level, failing at the end if any failed
each_level = status=0; for LEVEL in $(CHECK_LEVELS); do $(1) || status=1; done; exit $$status

# $(call expect_failure,NAME,COMMAND,PATTERN): the bad case must end on a FAIL verdict that matches PATTERN
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1)_bad.log 2>&1; status=$$?; verdict=$$(tail -1 $(CHECKS_DIR)/$(1)_bad.log); \
	  echo "$$verdict"; \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -qE "^FAIL $(1)$(if $(3),.*$(3))"; then \
	    echo "$(1): the bad case fails, as it must"; \
	  else echo "$(1): the bad case did not fail as it must (log in $(CHECKS_DIR)/$(1)_bad.log)"; exit 1; fi
endef

# Four-state reset
.PHONY: check-xprop check-xprop-bad
check-xprop:
	python3 scripts/check_xprop.py --sim "$(SIM)" --threads $(SIM_THREADS) --work $(CHECKS_DIR)/xprop

# The patches are written afresh from the current RTL, so that they still apply. Without the
# reset of hresp's flop the run must fail on an unknown output, and without that of the digest
# FIFO's valid flop it must fail as a stall. Both write the same bad-case log, so the stall runs
# first and the log left behind is that of the unknown output.
check-xprop-bad:
	@python3 tests/cases/xprop_bad/generate.py
	@rm -rf $(CHECKS_DIR)/xprop_bad
	@for case in stall unknown; do mkdir -p $(CHECKS_DIR)/xprop_bad/$$case && cp -r rtl $(CHECKS_DIR)/xprop_bad/$$case/; done
	@patch -s -p1 -d $(CHECKS_DIR)/xprop_bad/stall < tests/cases/xprop_bad/no_reset.patch
	@patch -s -p1 -d $(CHECKS_DIR)/xprop_bad/unknown < tests/cases/xprop_bad/hresp_no_reset.patch
	$(call expect_failure,check_xprop,python3 scripts/check_xprop.py --sim "$(SIM)" --threads $(SIM_THREADS) \
	  --rtl-dir $(CHECKS_DIR)/xprop_bad/stall/rtl --work $(CHECKS_DIR)/xprop_bad/stall,: stall)
	$(call expect_failure,check_xprop,python3 scripts/check_xprop.py --sim "$(SIM)" --threads $(SIM_THREADS) \
	  --rtl-dir $(CHECKS_DIR)/xprop_bad/unknown/rtl --work $(CHECKS_DIR)/xprop_bad/unknown,: X or Z on a control output)

# Reset copies between the clocks
# A copy of one clock's reset in the other asserts at once, so it may reach the D side of one flop of its
# clock only. The clears of synchronizers and the output ports may take it directly.
RESET_COPIES_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),build/mkl_top/final.v,build/mkl_top/synth/mkl_top.v)

.PHONY: check-reset-copies check-reset-copies-bad
check-reset-copies:
	python3 scripts/check_reset_copies.py --netlist $(RESET_COPIES_NETLIST)

check-reset-copies-bad:
	$(call expect_failure,check_reset_copies,python3 scripts/check_reset_copies.py \
	  --netlist tests/cases/reset_copies_bad/mkl_top.v,more than 1 flop of their domain: u_ahb_regs.u_core_reset_sync.stage2)

# SLVT share
.PHONY: check-slvt check-slvt-bad
check-slvt:
	@$(call each_level,python3 scripts/check_slvt.py --level $$LEVEL --layout build/$$LEVEL/$(CHECK_STAGE).def)

check-slvt-bad:
	$(call expect_failure,check_slvt,python3 scripts/check_slvt.py --level mkl_tile \
	  --layout tests/cases/slvt_bad/mkl_tile.def)

# Scan shift
# The top's tiles are black boxes there, and their chains are shifted in the tile's own netlist.
.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift:
	@status=0; \
	python3 scripts/check_scan_shift.py --sim "$(SIM)" --threads $(SIM_THREADS) --level mkl_tile \
	  --netlist build/mkl_tile/$(CHECK_STAGE).v || status=1; \
	python3 scripts/check_scan_shift.py --sim "$(SIM)" --threads $(SIM_THREADS) --level mkl_top \
	  --netlist build/mkl_top/$(CHECK_STAGE).v --black-box build/mkl_tile/$(CHECK_STAGE).v || status=1; \
	exit $$status

check-scan-shift-bad:
	$(call expect_failure,check_scan_shift,python3 scripts/check_scan_shift.py --sim "$(SIM)" --threads $(SIM_THREADS) \
	  --level mkl_tile \
	  --netlist tests/cases/scan_shift_bad/mkl_tile.v --work $(CHECKS_DIR)/scan_shift_bad)

# Clock tree
# The limit is on the spread of the sinks' arrival at either corner, the tiles' registers counted at the top
# through the insertion that the tile's view states. CLOCK_PARASITICS=signoff reads sign-off's SPEF files.
CLOCK_SKEW_PS ?= 34
CLOCK_PARASITICS ?=
clock_spef = $(if $(filter signoff,$(CLOCK_PARASITICS)),--spef-ss build/signoff/$(1)/parasitics/SS.spef \
  --spef-ff build/signoff/$(1)/parasitics/FF.spef)

.PHONY: check-clock check-clock-bad
check-clock:
	@status=0; \
	python3 scripts/check_clock.py --openroad "$(OPENROAD)" --level mkl_tile --def build/mkl_tile/$(CLOCK_STAGE).def \
	  --max-skew-ps $(CLOCK_SKEW_PS) $(call clock_spef,mkl_tile) || status=1; \
	python3 scripts/check_clock.py --openroad "$(OPENROAD)" --level mkl_top --def build/mkl_top/$(CLOCK_STAGE).def \
	  --max-skew-ps $(CLOCK_SKEW_PS) $(call clock_spef,mkl_top) || status=1; \
	exit $$status

check-clock-bad:
	$(call expect_failure,check_clock,python3 scripts/check_clock.py --openroad "$(OPENROAD)" --level mkl_tile \
	  --def tests/cases/clock_bad/mkl_tile.def --sdc tests/cases/clock_bad/mkl_tile.sdc \
	  --max-skew-ps $(CLOCK_SKEW_PS) --work $(CHECKS_DIR)/clock_bad)

# Bit slices
.PHONY: check-slices check-slices-bad
check-slices:
	@$(call each_level,python3 scripts/check_slices.py --level $$LEVEL --def build/$$LEVEL/$(CHECK_STAGE).def)

check-slices-bad:
	$(call expect_failure,check_slices,python3 scripts/check_slices.py --level mkl_tile \
	  --def tests/cases/slices_bad/mkl_tile.def)

# Static drop shared between the levels
.PHONY: check-drop-split check-drop-split-bad
check-drop-split:
	python3 scripts/check_drop_split.py --tile build/signoff/mkl_tile/report.json --top build/signoff/mkl_top/report.json

check-drop-split-bad:
	$(call expect_failure,check_drop_split,python3 scripts/check_drop_split.py \
	  --tile tests/cases/drop_split_bad/mkl_tile/report.json --top tests/cases/drop_split_bad/mkl_top/report.json)

# Flat timing
# Sign-off's netlists and parasitics once a whole run of each level has written them, the placed netlists
# without parasitics before.
FLAT_SOURCE ?= $(if $(wildcard build/signoff/mkl_top/layout/final.v build/signoff/mkl_tile/layout/final.v),signoff,place)
flat_signoff_args = --top-netlist build/signoff/mkl_top/layout/final.v --tile-netlist build/signoff/mkl_tile/layout/final.v \
  --top-spef-ss build/signoff/mkl_top/parasitics/SS.spef --top-spef-ff build/signoff/mkl_top/parasitics/FF.spef \
  --tile-spef-ss build/signoff/mkl_tile/parasitics/SS.spef --tile-spef-ff build/signoff/mkl_tile/parasitics/FF.spef
flat_place_args = --top-netlist build/mkl_top/place.v --tile-netlist build/mkl_tile/place.v
FLAT_ARGS ?= $(flat_$(FLAT_SOURCE)_args)

.PHONY: flat-timing flat-timing-bad flat-timing-parasitics-bad
flat-timing:
	python3 scripts/flat_timing.py $(FLAT_ARGS) --work $(CHECKS_DIR)/flat_timing

# Setup must go negative at the halved period, whatever hold shows.
flat-timing-bad:
	$(call expect_failure,flat_timing,python3 scripts/flat_timing.py $(FLAT_ARGS) \
	  --extra-sdc tests/cases/flat_timing_bad/tight_clock.sdc --work $(CHECKS_DIR)/flat_timing_bad,WNS -)

# With sign-off's files, a top parasitics file that holds no net must leave drivers unannotated and fail.
flat_bad_parasitics_args = $(subst build/signoff/mkl_top/parasitics/SS.spef,tests/cases/flat_timing_bad/clock_net_only.spef,$(subst \
  build/signoff/mkl_top/parasitics/FF.spef,tests/cases/flat_timing_bad/clock_net_only.spef,$(flat_signoff_args)))
flat-timing-parasitics-bad:
	$(call expect_failure,flat_timing,python3 scripts/flat_timing.py $(flat_bad_parasitics_args) \
	  --work $(CHECKS_DIR)/flat_timing_parasitics_bad,without parasitics)

# The worst endpoints of each level in func, setup at SS and hold at FF, on sign-off's netlist and parasitics
# (SIGNOFF_DIR: a whole run's or a partial run's folder for each level). A report to read after each change:
# it judges nothing.
SIGNOFF_DIR ?= build/signoff
STA ?= sta
WORST_COUNT ?= 20
worst_macros_ss = build/mkl_tile/views/mkl_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
worst_macros_ff = build/mkl_tile/views/mkl_tile_ff.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_DIR)/worst
	@status=0; for LEVEL in $(CHECK_LEVELS); do \
	  if [ $$LEVEL = mkl_top ]; then ss="$(worst_macros_ss)"; ff="$(worst_macros_ff)"; else ss=; ff=; fi; \
	  NETLIST=$(SIGNOFF_DIR)/$$LEVEL/layout/final.v TOP=$$LEVEL SDC=constraints/$$LEVEL.sdc \
	  MACRO_LIBS_SS="$$ss" MACRO_LIBS_FF="$$ff" \
	  SPEF_SS=$(SIGNOFF_DIR)/$$LEVEL/parasitics/SS.spef SPEF_FF=$(SIGNOFF_DIR)/$$LEVEL/parasitics/FF.spef \
	  COUNT=$(WORST_COUNT) $(STA) -no_splash -exit scripts/worst_paths.tcl > $(CHECKS_DIR)/worst/$$LEVEL.log 2>&1 \
	  && grep -q '^worst: done' $(CHECKS_DIR)/worst/$$LEVEL.log \
	  && grep '^worst:' $(CHECKS_DIR)/worst/$$LEVEL.log | sed "s/^worst:/$$LEVEL:/" \
	  || { tail -n 20 $(CHECKS_DIR)/worst/$$LEVEL.log; status=1; }; done; exit $$status

# Timing views
# Each level's hand-off views (make handoff) at SS, TT and FF against its own timing on sign-off's netlist and
# parasitics (SIGNOFF_DIR), the top's layout linked on the tile's views as in its synthesis, layout and sign-off.
.PHONY: check-views check-views-bad
check-views:
	@$(call each_level,python3 scripts/compare_views.py --level $$LEVEL --corners SS TT FF --signoff-dir $(SIGNOFF_DIR) \
	  --views $(HANDOFF_DIR)/$$LEVEL --work $(CHECKS_DIR)/views/$$LEVEL)

check-views-bad:
	$(call expect_failure,compare_views,python3 scripts/compare_views.py --level mkl_tile --corners SS \
	  --views tests/cases/views_bad --signoff-dir $(SIGNOFF_DIR) --work $(CHECKS_DIR)/views_bad,worst absorb_in.31. setup)
