# Proofs that the survivors of the top's mutant draw change no port of their
# module, and that a START in the register file stays whole when frst_n falls
# at the edge that ends it and is still low at the next. Each mutated copy is
# written afresh from the RTL. A proof passes only on a PASS verdict, and its
# bad case, a copy that breaks the property, only on a FAIL.

SBY ?= sby
PROOF_DIR ?= build/proofs
PROOF_MUTANTS := 3 91

.PHONY: proofs proofs-bad
proofs: $(addprefix proof-,$(PROOF_MUTANTS))
proofs-bad: $(addprefix proof-bad-,$(PROOF_MUTANTS))

# $(call run_proof,NUMBER,TASK,COPY,VERDICT)
define run_proof
	@mkdir -p $(PROOF_DIR)
	python3 tests/proofs/make_mutant.py $(3)_$(1) $(PROOF_DIR)/$(3)_$(1).sv
	@PROOF_DIR=$(PROOF_DIR) $(SBY) -f -d $(PROOF_DIR)/mutant_$(1)_$(2) tests/proofs/mutant_$(1).sby $(2) \
	  > $(PROOF_DIR)/mutant_$(1)_$(2).log 2>&1; status=$$?; \
	  grep -h -e "summary: .*returned" -e "successful proof" -e "failed assertion" -e "DONE (" $(PROOF_DIR)/mutant_$(1)_$(2).log | sed 's/^SBY *[0-9:]* //'; \
	  verdict=$$(cut -d' ' -f1 $(PROOF_DIR)/mutant_$(1)_$(2)/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = $(4) ]; then echo "mutant $(1), $(2): $(4), as it must"; \
	  else echo "mutant $(1), $(2): $${verdict:-no verdict} where $(4) was due (log in $(PROOF_DIR)/mutant_$(1)_$(2).log)"; exit 1; fi
endef

.PHONY: $(addprefix proof-,$(PROOF_MUTANTS)) $(addprefix proof-bad-,$(PROOF_MUTANTS))
$(addprefix proof-,$(PROOF_MUTANTS)): proof-%:
	$(call run_proof,$*,mutant,mutant,PASS)

$(addprefix proof-bad-,$(PROOF_MUTANTS)): proof-bad-%:
	$(call run_proof,$*,bad,bad,FAIL)

# START at the falling edge of frst_n, over one edge and over two
# A run passes only when its log also names the expected statement, so that
# the bad case failing on another assertion does not count.
START_EDGE_RUNS := proof-start-edge proof-cover-start-edge proof-bad-start-edge
START_TWO_EDGES_RUNS := proof-start-two-edges proof-cover-start-two-edges proof-bad-start-two-edges

proofs: proof-start-edge proof-cover-start-edge proof-start-two-edges proof-cover-start-two-edges
proofs-bad: proof-bad-start-edge proof-bad-start-two-edges

# $(call run_regs_proof,NAME,TASK,VERDICT,LINE)
define run_regs_proof
	@rm -rf $(PROOF_DIR)/$(1)_$(2) && mkdir -p $(PROOF_DIR)
	@PROOF_DIR=$(PROOF_DIR) $(SBY) -f -d $(PROOF_DIR)/$(1)_$(2) tests/proofs/$(1).sby $(2) \
	  > $(PROOF_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep -h -e "summary: .*returned" -e "successful proof" -e "failed assertion" -e "reached cover" -e "DONE (" $(PROOF_DIR)/$(1)_$(2).log | sed 's/^SBY *[0-9:]* //'; \
	  verdict=$$(cut -d' ' -f1 $(PROOF_DIR)/$(1)_$(2)/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = $(3) ] && grep -q "$(4)" $(PROOF_DIR)/$(1)_$(2).log; then \
	    echo "$(subst _, ,$(1)), $(2): $(3), as it must"; \
	  else echo "$(subst _, ,$(1)), $(2): $${verdict:-no verdict} where $(3) with '$(4)' was due (log in $(PROOF_DIR)/$(1)_$(2).log)"; exit 1; fi
endef

.PHONY: $(START_EDGE_RUNS) $(START_TWO_EDGES_RUNS)
proof-start-edge:
	$(call run_regs_proof,start_edge,proof,PASS,successful proof)

proof-cover-start-edge:
	$(call run_regs_proof,start_edge,cover,PASS,reached cover statement start_edge_check.split_edge)

proof-bad-start-edge:
	@mkdir -p $(PROOF_DIR)
	python3 tests/proofs/make_mutant.py bad_start_edge $(PROOF_DIR)/bad_start_edge.sv
	$(call run_regs_proof,start_edge,bad,FAIL,failed assertion start_edge_check.held_current)

# The two-edge model is written from the RTL, or from the bad copy, by make_two_edges.py.
REGS_RTL := rtl/mkl_ahb_regs.sv rtl/mkl_sync2.sv rtl/mkl_reset_sync.sv

$(PROOF_DIR)/start_two_edges_model.sv: $(REGS_RTL) tests/proofs/make_two_edges.py
	python3 tests/proofs/make_two_edges.py rtl/mkl_ahb_regs.sv $@

$(PROOF_DIR)/bad_start_two_edges.sv: rtl/mkl_ahb_regs.sv tests/proofs/make_mutant.py
	python3 tests/proofs/make_mutant.py bad_start_two_edges $@

$(PROOF_DIR)/start_two_edges_bad_model.sv: $(PROOF_DIR)/bad_start_two_edges.sv $(REGS_RTL) tests/proofs/make_two_edges.py
	python3 tests/proofs/make_two_edges.py $< $@

proof-start-two-edges: $(PROOF_DIR)/start_two_edges_model.sv
	$(call run_regs_proof,start_two_edges,proof,PASS,successful proof)

proof-cover-start-two-edges: $(PROOF_DIR)/start_two_edges_model.sv
	$(call run_regs_proof,start_two_edges,cover,PASS,reached cover statement start_two_edges_check.back_to_back)

proof-bad-start-two-edges: $(PROOF_DIR)/start_two_edges_bad_model.sv
	$(call run_regs_proof,start_two_edges,bad,FAIL,failed assertion start_two_edges_check.own_start)
