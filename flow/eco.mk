# ECO 2: the coefficient write refused flag and the metal revision, made in
# metal alone on release 1.6's routed block
#
# Release 1.6 is built as before, in build/pse, and its final DEF is held to
# the one signed off before the ECO starts. The ECO's RTL and bench are one
# patch, applied to a copy of the sources in build/eco/src. The copy is
# synthesized for the equivalence proofs, and the ECO stage rewires spare
# cells of release 1.6's routed block (Metal-only ECO in the flow reference).

ECO_PATCH_FILE := eco/coef_refused.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/pse
ECO_NETLIST := $(ECO_DIR)/1_synth.v
ECO_START := $(BUILD)/pse
ECO_START_MD5 := runs/release_1_6_def.md5
ECO_COPIED := rtl model tb tests/cases design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: eco-src eco-bench-periods eco-bench-release

# the patched copy
$(ECO_DIR)/src.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_PATCH_FILE) flow/eco.mk flow/lib/relocate_design.py $(ECO_COPIED_FILES) > $@.new
	@$(call replace_if_changed,$@)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.md5
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r rtl model tb design.json $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	patch -p1 -s -N -d $(ECO_SRC).new < $(ECO_PATCH_FILE) || { echo "eco: $(ECO_PATCH_FILE) does not apply" >&2; exit 1; }
	! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mv $(ECO_SRC).new $(ECO_SRC)
	$(PYTHON_EXE) flow/lib/relocate_design.py --copy $(ECO_SRC) --cases tests/cases
	@echo "eco: $(ECO_PATCH_FILE) applied to a copy in $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

# the patched bench on the patched RTL at the four core periods
ECO_BENCH_TESTS ?= meet access resets coef_refused
eco-bench-periods: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory bench-periods BENCH_RTL_FILES=$(ECO_SRC)/rtl/files.f BENCH_TB_DIR=$(ECO_SRC)/tb \
	  BENCH_PERIODS_DIR=$(ECO_DIR)/bench_periods BENCH_PERIOD_TESTS="$(ECO_BENCH_TESTS)"

# The patched bench must fail on release 1.6's RTL: its coefficient refusal
# test and its identifier read find the old bit 14 and the old ID.
eco-bench-release: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_DIR)/bench_release
	! $(MAKE) --no-print-directory bench-periods BENCH_RTL_FILES=rtl/files.f BENCH_TB_DIR=$(ECO_SRC)/tb \
	  BENCH_PERIODS_DIR=$(ECO_DIR)/bench_release/run BENCH_PERIODS="7.14" BENCH_PERIOD_TESTS=coef_refused \
	  BENCH_PERIOD_SEEDS=1 > $(ECO_DIR)/bench_release/make.log 2>&1
	grep -E '^bench periods: FAIL, 1 of 1 runs$$' $(ECO_DIR)/bench_release/make.log
	@echo "the patched bench failed on release 1.6's RTL"
