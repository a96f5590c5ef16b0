# Synthesis, layout, simulation and equivalence tools, and the rules that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
SIM_THREADS ?= 2

SYNTH = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM = $(POPPY) sim
EQUIV = $(EQCHECK) --config

# Layout hooks
# A stage of the flow sources the file that PNR_HOOK_<level>_<stage> names, once its design and constraints are read.
PNR_HOOK_mkl_top_groute = tools/hooks/laypnr_top.tcl
PNR_HOOK_mkl_top_eco = tools/hooks/laypnr_top.tcl
# Timing views, which must time as sign-off does
PNR_HOOK_mkl_tile_views = tools/hooks/laypnr_views.tcl
PNR_HOOK_mkl_top_views = tools/hooks/laypnr_views.tcl

SYNTH_VERSION := $(shell $(GATESYN) --version)

# Content stamps
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the files' contents or the words change, so a
# rule that depends on STAMP reruns on a change of content, whatever the files' dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_SCRIPT_INPUTS = tools/synth.tcl /opt/signoff/sdc.tcl
TILE_LIB ?= build/mkl_tile/views/mkl_tile_ss.lib

build/mkl_tile/synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TILE_RTL) constraints/mkl_tile.sdc $(SYNTH_SCRIPT_INPUTS),$(SYNTH_VERSION))

# The top reads the tile's slow view, which make builds first, so that one make from a clean checkout
# gives the same top as a tile run and a top run in turn. TILE_BLACKBOX=1 keeps the tile a black box, for
# a first top before the tile has a layout.
TILE_BLACKBOX ?=
top_tile_view = $(if $(TILE_BLACKBOX),,$(TILE_LIB))
build/mkl_top/synth/inputs.sha256: FORCE $(top_tile_view)
	$(call content_stamp,$@,$(TOP_RTL) constraints/mkl_top.sdc $(SYNTH_SCRIPT_INPUTS) $(top_tile_view),$(SYNTH_VERSION))

build/mkl_tile/synth/mkl_tile.v: build/mkl_tile/synth/inputs.sha256
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) mkl_tile $(@D) $(TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

build/mkl_top/synth/mkl_top.v: build/mkl_top/synth/inputs.sha256
	SYNTH_THREADS=$(SYNTH_THREADS) TILE_LIB=$(top_tile_view) $(SYNTH) mkl_top $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of a netlist with the RTL
# The checker refuses paths through the build link and inputs in its own folder, so each job runs in the
# real folder with its inputs one level below.
EQUIV_WALL_S ?= 3600
SS_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

equiv_dir = $(or $(realpath build),$(error build is not there))/$(1)/equiv

# $(call equiv_job,LEVEL,NETLIST,RTL,CLOCKS)
# A netlist from layout carries stitched chains that the RTL lacks, so scan_out leaves both designs there.
define equiv_job
	@rm -rf $(call equiv_dir,$(1)) && mkdir -p $(call equiv_dir,$(1))/in
	$(if $(filter build/$(1)/synth/%,$(2)),cp $(2) $(call equiv_dir,$(1))/in/netlist.v,\
	  python3 -c "$$drop_scan_out" $(2) $(call equiv_dir,$(1))/in/netlist.v)
	cp -r build/$(1)/synth/stages $(call equiv_dir,$(1))/in/stages
	$(GATESYN) ref --top $(1) $(if $(filter mkl_top,$(1)),--blackbox mkl_tile) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) \
	    $(if $(filter build/$(1)/synth/%,$(2)),,--remove-port scan_out) \
	    -o $(call equiv_dir,$(1))/in/ref.v --findings $(call equiv_dir,$(1))/in/ref.found $(3) \
	    > $(call equiv_dir,$(1))/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(SRAM_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  $(if $(word 2,$(4)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; } > $(call equiv_dir,$(1))/job.yaml
	cd $(call equiv_dir,$(1)) && $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; exit $$status
endef

# The top module of a netlist with scan_out turned into an inner wire
define drop_scan_out
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
endef
export drop_scan_out

comma := ,
space := $(eval) $(eval)

# EQUIV_TILE and EQUIV_TOP name the netlist to prove, the synthesized one by default.
EQUIV_TILE ?= build/mkl_tile/synth/mkl_tile.v
EQUIV_TOP ?= build/mkl_top/synth/mkl_top.v

.PHONY: equiv-tile equiv-top
equiv-tile: $(EQUIV_TILE) build/mkl_tile/synth/mkl_tile.v
	$(call equiv_job,mkl_tile,$(EQUIV_TILE),$(TILE_RTL),clk)

equiv-top: $(EQUIV_TOP) build/mkl_top/synth/mkl_top.v
	$(call equiv_job,mkl_top,$(EQUIV_TOP),$(TOP_RTL),clk fclk)

# Unit testbenches
# tests/unit/NAME_tb.f lists the RTL and the testbench of module NAME_tb.
UNIT_BENCHES = $(patsubst tests/unit/%_tb.f,%,$(wildcard tests/unit/*_tb.f))
UNIT_SEED ?= 1

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%: FORCE
	@mkdir -p build/unit
	@$(SIM) -f tests/unit/$*_tb.f --top $*_tb --seed $(UNIT_SEED) > build/unit/$*_tb.sim.log 2>&1 \
	  || { tail -20 build/unit/$*_tb.sim.log; exit 1; }
	@tail -1 build/unit/$*_tb.sim.log

# Throughput at the column lengths of THROUGHPUT_COL_BEATS (A,B,...), or at the bench's own list
THROUGHPUT_COL_BEATS ?=
.PHONY: throughput
throughput:
	@mkdir -p build/unit
	@$(SIM) -f tests/unit/mkl_throughput_tb.f --top mkl_throughput_tb --seed $(UNIT_SEED) \
	  $(if $(THROUGHPUT_COL_BEATS),+col_beats=$(THROUGHPUT_COL_BEATS)) > build/unit/throughput.sim.log 2>&1 \
	  || { tail -20 build/unit/throughput.sim.log; exit 1; }
	@grep -h '^measure: ' build/unit/throughput.sim.log
	@tail -1 build/unit/throughput.sim.log

# Lint
# The simulator's -W all turns on none of the lints that are off by default, so every class is named.
# --verilator-lints reports each hit as an error, and lint_check.py judges the report against the
# accepted messages in lint_waivers.txt.
LINT_DIR ?= build/lint
# LINT_ROOT lints another copy of the sources, with the same paths below it.
LINT_ROOT ?= .
LINT_WAIVERS ?= tools/lint_waivers.txt
LINT_LEVELS = mkl_tile mkl_top
LINT_CLASSES = ALWCOMBORDER ALWNEVER ASCRANGE ASSIGNDLY ASSIGNEQEXPR ASSIGNIN BADSTDPRAGMA BADVLTPRAGMA \
  BLKANDNBLK BLKLOOPINIT BLKSEQ BSSPACE CASEINCOMPLETE CASEOVERLAP CASEWITHX CASEX CASTCONST CDCRSTLOGIC \
  CLKDATA CMPCONST COLONPLUS COMBDLY CONSTRAINTIGN CONTASSREG COVERIGN DECLFILENAME DEFOVERRIDE DEFPARAM \
  DEPRECATED ENCAPSULATED ENDLABEL ENUMITEMWIDTH ENUMVALUE EOFNEWLINE FINALDLY FSMMULTI FUNCTIMECTL FUTURE \
  GENCLK GENUNNAMED HIERBLOCK HIERPARAM IEEEMAYDEPRECATE IFDEPTH IGNOREDRETURN IMPERFECTSCH IMPLICIT \
  IMPLICITSTATIC IMPORTSTAR IMPURE INCABSPATH INFINITELOOP INITIALDLY INSECURE INSIDETRUE LATCH LITENDIAN \
  MINTYPMAXDLY MISINDENT MODDUP MODMISSING MULTIDRIVEN MULTIDRIVENPROC MULTITOP NEVERMATCH NEWERSTD NOEFFECT \
  NOLATCH NONSTD NORETURN NOTREDOP NULLPORT PARAMNODEFAULT PINCONNECTEMPTY PINMISSING PINNOCONNECT PINNOTFOUND \
  PKGNODECL PREPROCZERO PROCASSINIT PROCASSWIRE PROFOUTOFDATE PROTECTED PROTOTYPEMIS RANDC REALCVT REDEFMACRO \
  RISEFALLDLY SELRANGE SHORTREAL SIDEEFFECT SIMILARNAME SPECIFYIGN SPLITVAR STATICVAR STMTDLY SUPERNFIRST \
  SYMRSVDWORD SYNCASYNCNET TICKCOUNT TIMESCALEMOD UNDRIVEN UNOPT UNOPTFLAT UNOPTTHREADS UNPACKED UNSATCONSTR \
  UNSIGNED UNUSED UNUSEDGENVAR UNUSEDLOOP UNUSEDPARAM UNUSEDSIGNAL USERERROR USERFATAL USERINFO USERWARN \
  VARHIDDEN WAITCONST WIDTH WIDTHCONCAT WIDTHEXPAND WIDTHTRUNC WIDTHXZEXPAND ZERODLY ZEROREPL
LINT = $(POPPY) sim --lint-only --verilator-lints $(addprefix -W warn-,$(LINT_CLASSES))

# The top reads the bench's models of the clock gate and the SRAMs as library files.
LINT_FILES_mkl_tile = $(TILE_RTL)
LINT_FILES_mkl_top = $(addprefix -v ,$(wildcard tb/models/*.sv)) $(TOP_RTL)

# $(call lint_level,LEVEL,ROOT,REPORT) lints LEVEL from the sources under ROOT and judges its REPORT.
lint_level = mkdir -p $(dir $(3)) && rm -f $(3) && cd $(2) && \
  $(LINT) --top $(1) $(LINT_FILES_$(1)) > $(abspath $(3)) 2>&1; \
  python3 $(CURDIR)/tools/lint_check.py --level $(1) --levels $(subst $(space),$(comma),$(LINT_LEVELS)) \
    --status $$? $(abspath $(3)) $(abspath $(LINT_WAIVERS))

.PHONY: lint lint-tile lint-top lint-bad
lint: lint-tile lint-top

lint-tile lint-top: lint-%: FORCE
	@$(call lint_level,mkl_$*,$(LINT_ROOT),$(LINT_DIR)/mkl_$*.log)

# Bad cases
# Each lints a patched copy of the tile's sources and must fail for its own reason: a width mismatch
# that no waiver covers, and a waiver that is left with nothing to match.
lint-bad:
	@rm -rf $(LINT_DIR)/bad
	@python3 tests/cases/lint_bad/generate.py $(LINT_DIR)/bad
	@for case in width scan_en_read; do \
	  mkdir -p $(LINT_DIR)/bad/$$case && cp -r rtl $(LINT_DIR)/bad/$$case/ && \
	  patch -s -p1 -d $(LINT_DIR)/bad/$$case < $(LINT_DIR)/bad/$$case.patch || exit 1; \
	done
	$(call lint_expect_failure,width,^not waived: rtl/mkl_tile.sv:[0-9]+: error: .*\[WIDTHEXPAND\])
	$(call lint_expect_failure,scan_en_read,UNUSEDSIGNAL at rtl/mkl_tile.sv:16 matches 0 messages)

# $(call lint_expect_failure,CASE,PATTERN): the check of CASE must fail with a line that matches PATTERN
define lint_expect_failure
	@($(call lint_level,mkl_tile,$(LINT_DIR)/bad/$(1),$(LINT_DIR)/bad/$(1).log)) > $(LINT_DIR)/bad/$(1).check 2>&1; \
	  status=$$?; tail -1 $(LINT_DIR)/bad/$(1).check; \
	  if [ $$status -ne 0 ] && grep -qE '$(2)' $(LINT_DIR)/bad/$(1).check; then \
	    echo "lint $(1): the bad case fails, as it must"; \
	  else \
	    echo "lint $(1): the bad case was not caught (see $(LINT_DIR)/bad/$(1).check)"; exit 1; \
	  fi
endef
