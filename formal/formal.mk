# MUTANT PROOFS
# Equivalence of the surviving control mutants with the design, by
# SymbiYosys on a miter of the module and a mutated copy (formal/README.rst).
BUILD ?= build
PYTHON ?= python3
SBY ?= sby
FORMAL_DIR = $(abspath $(BUILD))/formal
FORMAL_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-broken mutant-proof-start mutant-counterexamples

# Arguments: mutation, sby file, task, expected status, time limit in seconds.
# A run that ends in any other status, or in none, fails.
formal_run = $(PYTHON) formal/mutate.py $(1) --out $(FORMAL_DIR)/src/$(1) > /dev/null && \
  FORMAL_MUTANT=$(FORMAL_DIR)/src/$(1) timeout $(5) $(SBY) -j 2 -f \
    -d $(FORMAL_DIR)/$(1)_$(3) formal/$(2).sby $(3) > $(FORMAL_DIR)/$(1)_$(3).log 2>&1; \
  result=$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)_$(3)/status 2>/dev/null); \
  echo "$(1) $(3): $${result:-no status} (expected $(4)), $(FORMAL_DIR)/$(1)_$(3).log"; \
  [ "$$result" = "$(4)" ]

# Mutants 97 and 98 under the interface's reset and AXI rules, and mutant 103
# at the tile ports in the cycles that carry a step, each with a cover task.
# steps_top repeats the tile proof with the tiles' reset timing in the top,
# and the consumer proof adds the top's half of mutant 103: the tile outputs
# reach the top's outputs only in the cycles that carry a step.
mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	( $(call formal_run,entry-data-other-states,entry_data,rules,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-other-states,entry_data,rules_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-no-handshake,entry_data,rules,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-no-handshake,entry_data,rules_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,stage13,steps,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,stage13,steps_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,stage13,steps_top,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,stage13,steps_top_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,consumer,consumer,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,stage13-open,consumer,consumer_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	exit $$status

# The same proofs on three broken versions must end with a counterexample:
# entry_data never loaded, the tile's mutant 102 (in both tile proofs), and
# a best-state search that sends adapt_en a cycle late.
mutant-proofs-broken:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	( $(call formal_run,entry-data-hold,entry_data,rules,FAIL,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,swap-stuck,stage13,steps,FAIL,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,swap-stuck,stage13,steps_top,FAIL,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,adapt-en-late,consumer,consumer_broken,FAIL,$(FORMAL_TIMEOUT)) ) || status=1; \
	exit $$status

# Mutants 97 and 98 with both resets at the start only.
mutant-proof-start:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	( $(call formal_run,entry-data-other-states,entry_data,start,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-other-states,entry_data,start_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-no-handshake,entry_data,start,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	( $(call formal_run,entry-data-no-handshake,entry_data,start_cover,PASS,$(FORMAL_TIMEOUT)) ) || status=1; \
	exit $$status

# Counterexample of mutant 103 at the tile ports in every cycle.
mutant-counterexamples:
	@mkdir -p $(FORMAL_DIR)
	@$(call formal_run,stage13-open,stage13,ports,FAIL,$(FORMAL_TIMEOUT))
