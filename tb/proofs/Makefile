SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/proofs
TABLE := mutants.toml
MUTANTS := relax_west_gate prefetch_has_one egress_gate normalize_advance

.PHONY: prove-mutants prove-selftest $(addprefix prove-,$(MUTANTS))

# every proof runs, and the target fails if any of them fails or stays undecided
prove-mutants:
	@mkdir -p $(OUT)
	@status=0; for name in $(MUTANTS); do \
	  python3 prove.py $(TABLE) $$name --out $(OUT) | tee $(OUT)/$$name.txt || status=1; \
	done; \
	grep -h -E ': (PROVED.*|FAIL.*|UNPROVEN)$$' $(addprefix $(OUT)/,$(addsuffix .txt,$(MUTANTS))) || status=1; \
	exit $$status

$(addprefix prove-,$(MUTANTS)): prove-%:
	@mkdir -p $(OUT)
	python3 prove.py $(TABLE) $* --out $(OUT)

# the proof must find the difference of a mutant that changes an output
prove-selftest:
	@mkdir -p $(OUT)
	! python3 prove.py $(ROOT)/tests/cases/proof_bad_mutant.toml egress_gate_bad --out $(OUT) | tee $(OUT)/egress_gate_bad.txt
	grep -q '^egress_gate_bad: FAIL, counterexample' $(OUT)/egress_gate_bad.txt
	@echo "the mutant proof failed on the bad mutant"
