SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := kit

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
RELAX_STAGES ?= 3
DESIGN_RELAX_STAGES := 3

# content stamps
# a stamp is replaced only when the sums of its inputs change, so a stage reruns on content and not on dates
define replace_if_changed
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# kit set-up
KIT_DIR := $(BUILD)/kit
KIT := $(KIT_DIR)/kit.tcl
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane
KIT_INPUTS = flow/kit/make_kit.tcl flow/kit/readers.tcl \
  $(wildcard $(KIT_CELLS)/lib/sg13g2_stdcell_*.lib $(KIT_CELLS)/lef/*.lef) \
  $(wildcard $(addprefix $(KIT_SRAMS)/*/RM_IHPSG13_1P_,64x64_c2_bm_bist* 512x64_c2_bm_bist*)) \
  $(KIT_TECH)/config.tcl $(wildcard $(KIT_TECH)/sg13g2_stdcell/*.cells $(KIT_TECH)/sg13g2_stdcell/tracks.info) \
  $(wildcard $(KIT_TECH)/openrcx/*.rules) $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(KIT_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(KIT_INPUTS) > $@.new
	@$(call replace_if_changed,$@)

$(KIT): $(KIT_DIR)/inputs.md5
	tclsh flow/kit/make_kit.tcl $(KIT_DIR) > $(KIT_DIR)/make_kit.log
	@cat $(KIT_DIR)/cells.txt

.PHONY: kit
kit: $(KIT)

# synthesis
SYNTH_FILES ?= rtl/files.f
SYNTH_SDC := constraints/pse_func.sdc
# the period that the layout is built for, from the flow's setup
SYNTH_PERIOD := $(shell echo 'source flow/pse/setup.tcl; puts $$flow_core_period' | tclsh)
ifeq ($(SYNTH_PERIOD),)
$(error flow/pse/setup.tcl gives no flow_core_period)
endif
SYNTH_BASE ?= $(BUILD)/synth
SYNTH_DIR = $(SYNTH_BASE)_r$(RELAX_STAGES)
SYNTH_NETLIST ?= $(BUILD)/pse/1_synth.v

.PHONY: synth synth-count
ifeq ($(RELAX_STAGES),$(DESIGN_RELAX_STAGES))
synth: $(SYNTH_NETLIST)
else
synth: $(SYNTH_DIR)/1_synth.v
endif

$(SYNTH_NETLIST): $(SYNTH_BASE)_r$(DESIGN_RELAX_STAGES)/1_synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ && touch $@ || cp $< $@

# instance counts of both sizes of the design
synth-count: $(SYNTH_BASE)_r2/counts.txt $(SYNTH_BASE)_r3/counts.txt
	@mkdir -p $(SYNTH_BASE)_count
	@awk 'FNR == NR { two[$$1] = $$2; next } { printf "%-16s %10s %10s\n", $$1, two[$$1], $$2 }' $^ \
	  | tee $(SYNTH_BASE)_count/counts.txt

include tools/tools.mk
include flow/flow.mk
include flow/measure.mk
include checks/checks.mk

# continuous integration
.PHONY: ci
ci:
	bash checks/steps.sh ci

# bounded proofs that the testbench's output-neutral mutants equal the design
.PHONY: prove-mutants
prove-mutants:
	$(MAKE) -C tb/proofs prove-mutants prove-selftest

# the kit's extra DRC rules on the final GDS
# A sign-off run leaves them out at this size, even at a release, and they
# take over an hour, so they run on their own from a copy of the configuration.
# The decks' setting stands in the shared part of the configurations, so the
# copy of the configuration includes a copy of that part.
DRC_EXTRA_CONFIG ?= signoff/pse.toml
DRC_EXTRA_SHARED ?= signoff/pse_block.toml
DRC_EXTRA_DIR ?= $(BUILD)/drc_extra
DRC_EXTRA_COPY = $(DRC_EXTRA_DIR)/$(basename $(notdir $(DRC_EXTRA_CONFIG)))_extra_rules.toml
DRC_EXTRA_SHARED_COPY = $(DRC_EXTRA_DIR)/$(basename $(notdir $(DRC_EXTRA_SHARED)))_extra_rules.toml
.PHONY: drc-extra
drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_SHARED) > $(DRC_EXTRA_SHARED_COPY)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_SHARED_COPY)
	sed 's|"$(DRC_EXTRA_SHARED)"|"$(DRC_EXTRA_SHARED_COPY)"|' $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_COPY)
	grep -q '"$(DRC_EXTRA_SHARED_COPY)"' $(DRC_EXTRA_COPY)
	signoff run $(DRC_EXTRA_COPY) --only drc -j 4 --out $(DRC_EXTRA_DIR)/run

# the whole sign-off: every stage to GDS and the views, the own checks and the sign-off command
.PHONY: signoff
signoff:
	bash checks/steps.sh signoff

# the same from a clean checkout, ending on the release bars, under which nothing may be open
.PHONY: release
release:
	bash checks/steps.sh release

# earlier releases, each rebuilt by its own commit's make release in a worktree
# under build/releases, with its final DEF held to the one signed off
RELEASE_COMMIT_1.0 := d14b381
RELEASE_COMMIT_1.1 := e2e5aa8
RELEASE_COMMIT_1.2 := 73e00ee
RELEASE_COMMIT_1.3 := 7900ae6
RELEASE_COMMIT_1.4 := 9e4ca4f
RELEASE_COMMIT_1.5 := 1be9833
RELEASE_COMMIT_1.6 := 53a3b55
RELEASE_COMMIT_1.7 := 1040de2
RELEASE_COMMIT_1.8 := 56166bb
RELEASE_COMMIT_1.9 := 19db248
RELEASE_LEF_1.1 := build/eco/pse/views/pse_top.lef
RELEASE_DIR = $(BUILD)/releases/$(RELEASE)

.PHONY: release-build
release-build:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "RELEASE must be one of 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8 1.9" >&2; exit 2; }
	rm -rf $(RELEASE_DIR)
	git worktree prune
	git worktree add --detach $(RELEASE_DIR)/source $(RELEASE_COMMIT_$(RELEASE))
	cd $(RELEASE_DIR)/source && $(MAKE) --no-print-directory release > ../release.log 2>&1 || { tail -30 ../release.log; exit 1; }
	tail -3 $(RELEASE_DIR)/release.log
	cd $(RELEASE_DIR)/source && md5sum -c $(CURDIR)/runs/release_$(subst .,_,$(RELEASE))_def.md5
	$(if $(RELEASE_LEF_$(RELEASE)),awk -f checks/lef_pins.awk $(RELEASE_DIR)/source/$(RELEASE_LEF_$(RELEASE)) \
	  | diff - <(grep -v '^#' runs/release_$(subst .,_,$(RELEASE))_pins.txt))
	@echo "release $(RELEASE) rebuilt from $(RELEASE_COMMIT_$(RELEASE)): its final DEF is the one signed off"
