SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/proofs
TABLE := mutants.toml
MUTANTS := relax_west_gate prefetch_has_one egress_gate normalize_advance
OTHERS := prefetch_lead prefetch_write_slot

.PHONY: prove-mutants prove-selftest $(addprefix prove-,$(MUTANTS) $(OTHERS))

# every proof runs, and the target fails if any of them fails or stays undecided
prove-mutants:
	@mkdir -p $(OUT)
	@status=0; for name in $(MUTANTS); do \
	  python3 prove.py $(TABLE) $$name --out $(OUT) | tee $(OUT)/$$name.txt || status=1; \
	done; \
	grep -h -E ': (PROVED.*|FAIL.*|UNPROVEN)$$' $(addprefix $(OUT)/,$(addsuffix .txt,$(MUTANTS))) || status=1; \
	exit $$status

$(addprefix prove-,$(MUTANTS) $(OTHERS)): prove-%:
	@mkdir -p $(OUT)
	python3 prove.py $(TABLE) $* --out $(OUT)

# the proof must find the difference of every mutant there, each of which changes an output
BAD := egress_gate_bad relax_output_bad

prove-selftest:
	@mkdir -p $(OUT)
	@for name in $(BAD); do \
	  ! python3 prove.py $(ROOT)/tests/cases/proof_bad_mutant.toml $$name --out $(OUT) | tee $(OUT)/$$name.txt; \
	  grep -q "^$$name: FAIL, counterexample" $(OUT)/$$name.txt; \
	  grep -h -o "asserted in frame [0-9]*" $(OUT)/$$name/*.log; \
	done
	@echo "the mutant proof failed on every bad mutant"
