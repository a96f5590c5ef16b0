# Proofs that the survivors of the top's mutant draw change no port of their
# module, and that a START in the register file stays whole when frst_n falls
# at the edge that ends it. Each mutated copy is written afresh from the RTL. A
# proof passes only on a PASS verdict, and its bad case, a copy that breaks the
# property, only on a FAIL.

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

# START at the falling edge of frst_n
# A run passes only when its log also names the expected statement, so that
# the bad case failing on another assertion does not count.
START_EDGE_RUNS := proof-start-edge proof-cover-start-edge proof-bad-start-edge

proofs: proof-start-edge proof-cover-start-edge
proofs-bad: proof-bad-start-edge

# $(call run_start_edge,TASK,VERDICT,LINE)
define run_start_edge
	@rm -rf $(PROOF_DIR)/start_edge_$(1) && mkdir -p $(PROOF_DIR)
	@PROOF_DIR=$(PROOF_DIR) $(SBY) -f -d $(PROOF_DIR)/start_edge_$(1) tests/proofs/start_edge.sby $(1) \
	  > $(PROOF_DIR)/start_edge_$(1).log 2>&1; status=$$?; \
	  grep -h -e "summary: .*returned" -e "successful proof" -e "failed assertion" -e "reached cover" -e "DONE (" $(PROOF_DIR)/start_edge_$(1).log | sed 's/^SBY *[0-9:]* //'; \
	  verdict=$$(cut -d' ' -f1 $(PROOF_DIR)/start_edge_$(1)/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = $(2) ] && grep -q "$(3)" $(PROOF_DIR)/start_edge_$(1).log; then \
	    echo "start edge, $(1): $(2), as it must"; \
	  else echo "start edge, $(1): $${verdict:-no verdict} where $(2) with '$(3)' was due (log in $(PROOF_DIR)/start_edge_$(1).log)"; exit 1; fi
endef

.PHONY: $(START_EDGE_RUNS)
proof-start-edge:
	$(call run_start_edge,proof,PASS,successful proof)

proof-cover-start-edge:
	$(call run_start_edge,cover,PASS,reached cover statement start_edge_check.split_edge)

proof-bad-start-edge:
	@mkdir -p $(PROOF_DIR)
	python3 tests/proofs/make_mutant.py bad_start_edge $(PROOF_DIR)/bad_start_edge.sv
	$(call run_start_edge,bad,FAIL,failed assertion start_edge_check.held_current)
