# Proofs that the survivors of the top's mutant draw change no port of their
# module. Each mutated copy is written afresh from the RTL. A proof passes only
# on a PASS verdict, and its bad case, a copy that does change the ports, only
# on a FAIL.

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
