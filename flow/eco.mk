# ECO 1: every shadowed pixel flagged, on release 1.0's routed block
#
# Release 1.0 is built as before, in build/pse. The ECO's RTL, model, bench
# and expected results are one patch, applied to a copy of the sources in
# build/eco/src. The copy is synthesized, the patch between the two netlists
# is found, and the ECO stage applies it to release 1.0's routed database.

ECO_PATCH_FILE := eco/shadow_flag.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/pse
ECO_NETLIST := $(ECO_DIR)/1_synth.v
ECO_START := $(BUILD)/pse
ECO_COPIED := rtl model tb tests/cases design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: eco-src eco-synth eco-patch eco-layout eco-views eco-checks eco-function

# the patched copy
$(ECO_DIR)/src.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_PATCH_FILE) flow/lib/relocate_design.py $(ECO_COPIED_FILES) > $@.new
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

# synthesis of the copy, by the same rules as release 1.0's
# The sub-make's own rule copies the netlist out of its synthesis folder.
ECO_SYNTH_MAKE = $(MAKE) --no-print-directory SYNTH_FILES=$(ECO_SRC)/rtl/files.f SYNTH_BASE=$(ECO_DIR)/synth \
  SYNTH_NETLIST=$(ECO_NETLIST) ECO_SUBMAKE=1

ifndef ECO_SUBMAKE
$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	$(ECO_SYNTH_MAKE) $(ECO_NETLIST)
endif

eco-synth: $(ECO_NETLIST)

# the patch between release 1.0's final netlist and the copy's
ECO_PATCH_INPUTS = $(ECO_START)/6_final.v $(ECO_NETLIST) flow/lib/eco_patch.py $(KIT)

$(ECO_DIR)/patch.md5: $(ECO_PATCH_INPUTS) FORCE
	$(call flow_stamp,$(ECO_PATCH_INPUTS))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.md5
	libs=$$(echo 'source $(KIT); puts $$::kit_libs(slow)' | tclsh); \
	$(PYTHON_EXE) flow/lib/eco_patch.py --routed $(ECO_START)/6_final.v --new $(ECO_NETLIST) \
	  $$(printf -- '--lib %s ' $$libs) --prefix eco1_ \
	  --ignore 'sg13g2_sdfrbpq_*/SC*' --ignore 'port/scan_out*' \
	  --out $(ECO_DIR)/patch.json --tcl $@.new > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@mv $@.new $@
	@grep -E '^eco (patch|check)' $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.tcl

# the ECO stage on release 1.0's routed database, on a fixed thread count
ECO_STAGE_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/5_eco.spef $(ECO_START)/5_1_grt.guide $(ECO_DIR)/patch.tcl \
  $(FLOW_SDC) $(FLOW_SETUP) flow/pse/eco_shadow_flag.tcl flow/lib/stage.tcl

$(ECO_DIR)/layout.md5: $(ECO_STAGE_INPUTS) FORCE
	$(call flow_stamp,$(ECO_STAGE_INPUTS))

# In the sub-make that runs the flow's own rules on the ECO's folder, those
# rules take the ECO's files, and the stage itself is left out.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.odb: $(ECO_DIR)/layout.md5
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)
	BLOCK=$(FLOW_BLOCK) BUILD_DIR=$(ECO_BUILD) KIT_TCL=$(FLOW_KIT) NETLIST=$(ECO_NETLIST) SDC_FUNC=$(FLOW_SDC) \
	  ECO_START=$(ECO_START)/6_final.odb ECO_START_SPEF=$(ECO_START)/5_eco.spef ECO_GUIDE=$(ECO_START)/5_1_grt.guide \
	  ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR_RUN) flow/pse/eco_shadow_flag.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^eco (start|final|stage|electrical|clock net|scan chain [0-9]+:|:)' $(ECO_DIR)/eco.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;
endif

# GDS, picture and views by the flow's own rules on the ECO's folder
ECO_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_NETLIST=$(ECO_NETLIST) \
  -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.v

# a close view of the ECO's cells and rerouted nets
ECO_REGISTERS = $(shell sed -n 's/^eco register \([^ ]*\) .*/\1/p' $(ECO_DIR)/patch.log 2>/dev/null)

$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/6_final.def flow/lib/eco_picture.tcl
	BLOCK=$(FLOW_BLOCK) KIT_TCL=$(FLOW_KIT) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PREFIX=eco1_ \
	  PICTURE_REGISTERS='$(ECO_REGISTERS)' PICTURE_NETS=$(ECO_BUILD)/reports/eco_touched.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/lib/eco_picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_picture.log; exit 1; }
	@test -s $@

eco-layout: $(ECO_BUILD)/6_final.odb
	$(ECO_FLOW) $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png
	$(MAKE) --no-print-directory $(ECO_BUILD)/eco_cells.png

eco-views: eco-layout
	$(ECO_FLOW) views

# the project's checks on the changed block
ECO_CHECK_DIR = $(ECO_DIR)/checks
.PHONY: eco-check-place eco-check-clock eco-check-rc eco-check-scan-shift eco-check-reset-x eco-check-views \
  eco-check-stage eco-check-equivalence

eco-check-place: $(ECO_BUILD)/6_final.def $(ECO_NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call check_run,checks/place_targets.tcl,NETLIST=$(ECO_NETLIST) PLACE_DEF=$(ECO_BUILD)/6_final.def,$(ECO_CHECK_DIR)/place_targets.log)

eco-check-clock: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef checks/clock_tree.tcl
	@mkdir -p $(ECO_CHECK_DIR)
	$(call clock_check,$(ECO_CHECK_DIR)/clock_tree_routed.log,CLOCK_DESIGN=$(ECO_BUILD)/6_final.def \
	  CLOCK_SPEF=$(ECO_BUILD)/6_final.spef)

eco-check-rc: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-rc RC_ODB=$(ECO_BUILD)/6_final.odb RC_DIR=$(ECO_DIR)/rc

eco-check-scan-shift: $(ECO_BUILD)/6_final.def
	$(MAKE) --no-print-directory check-scan-shift SCAN_DESIGN=$(ECO_BUILD)/6_final.def SIM_CHECK_DIR=$(ECO_DIR)/v2

eco-check-reset-x: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-reset-x RESET_FILES=$(ECO_SRC)/rtl/files.f RESET_NETLIST=$(ECO_NETLIST) \
	  SIM_CHECK_DIR=$(ECO_DIR)/v2

eco-check-views:
	$(MAKE) --no-print-directory check-views FLOW_BUILD=$(ECO_BUILD)

eco-check-stage:
	$(MAKE) --no-print-directory check-stages STAGES_CSV=$(ECO_BUILD)/reports/stages.csv STAGE_NAMES=eco

# the ECO's final netlist against the patched RTL, in two proofs: the patched
# RTL against its synthesis, and that against the final netlist
eco-check-equivalence: $(ECO_BUILD)/6_final.odb $(ECO_NETLIST)
	$(ECO_SYNTH_MAKE) check-equivalence-synth
	$(ECO_SYNTH_MAKE) check-equivalence-final EQFINAL_DIR=$(ECO_DIR)/eqcheck_final EQFINAL_ODB=$(ECO_BUILD)/6_final.odb

eco-checks: eco-check-place eco-check-clock eco-check-rc eco-check-scan-shift eco-check-reset-x eco-check-views \
  eco-check-stage eco-check-equivalence
