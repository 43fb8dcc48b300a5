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
ECO_COPIED := rtl model tb tests/cases design.json design_140.json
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
	cp -r rtl model tb design.json design_140.json $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	patch -p1 -s -N -d $(ECO_SRC).new < $(ECO_PATCH_FILE) || { echo "eco: $(ECO_PATCH_FILE) does not apply" >&2; exit 1; }
	! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mv $(ECO_SRC).new $(ECO_SRC)
	$(PYTHON_EXE) flow/lib/relocate_design.py --copy $(ECO_SRC) --cases tests/cases --design design.json \
	  --design design_140.json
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

# synthesis of the copy, by the same rules as release 1.6's, for the
# equivalence proofs of the changed block
ECO_SYNTH_MAKE = $(MAKE) --no-print-directory SYNTH_FILES=$(ECO_SRC)/rtl/files.f SYNTH_BASE=$(ECO_DIR)/synth \
  SYNTH_NETLIST=$(ECO_NETLIST) ECO_SUBMAKE=1

.PHONY: eco-synth
ifndef ECO_SUBMAKE
$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	$(ECO_SYNTH_MAKE) $(ECO_NETLIST)
endif

eco-synth: $(ECO_NETLIST)

# the ECO stage on release 1.6's routed block
# The block must be release 1.6's exactly, so its final DEF is held to the
# signed-off sum before anything is changed.
ECO_ENV = BLOCK=$(FLOW_BLOCK) BUILD_DIR=$(ECO_BUILD) KIT_TCL=$(FLOW_KIT) NETLIST=$(ECO_START)/6_final.v \
  SDC_FUNC=$(FLOW_SDC)
ECO_LIBS = $(shell echo 'source $(FLOW_KIT); puts $$::kit_libs(slow)' | tclsh 2>/dev/null)

.PHONY: eco-start eco-layout eco-views
eco-start: $(ECO_START)/6_final.def
	md5sum -c $(ECO_START_MD5)

$(ECO_DIR)/terms.md5: $(ECO_START)/6_final.v flow/lib/eco_terms.py flow/lib/eco_patch.py $(FLOW_KIT) FORCE
	$(call flow_stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/terms.tcl: $(ECO_DIR)/terms.md5
	$(MAKE) --no-print-directory eco-start
	$(PYTHON_EXE) flow/lib/eco_terms.py --netlist $(ECO_START)/6_final.v $(addprefix --lib ,$(ECO_LIBS)) \
	  --out $@.new > $(ECO_DIR)/terms.log 2>&1 || { tail -20 $(ECO_DIR)/terms.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_DIR)/terms.log

ECO_EDIT_INPUTS = $(ECO_START)/6_final.odb $(ECO_DIR)/terms.tcl $(FLOW_SDC) $(FLOW_SETUP) \
  flow/$(FLOW_BLOCK)/eco_coef_refused.tcl flow/lib/stage.tcl
ECO_ROUTE_INPUTS = flow/lib/eco_route.tcl flow/lib/eco_splice.py flow/lib/eco_finish.tcl flow/eco.mk

$(ECO_DIR)/layout.md5: $(ECO_EDIT_INPUTS) $(ECO_ROUTE_INPUTS) FORCE
	$(call flow_stamp,$(ECO_EDIT_INPUTS) $(ECO_ROUTE_INPUTS))

# In the sub-make that runs the flow's own rules on the ECO's folder, those
# rules take the ECO's files, and the stage itself is left out.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.odb: $(ECO_DIR)/layout.md5
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_TERMS=$(ECO_DIR)/terms.tcl ECO_START=$(ECO_START)/6_final.odb ECO_PLAN=$(ECO_BUILD)/reports/eco_plan.tsv \
	  $(PNR_RUN) flow/$(FLOW_BLOCK)/eco_coef_refused.tcl > $(ECO_BUILD)/eco_plan.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco_plan.log; exit 1; }
	$(MAKE) --no-print-directory check-place-final SPARES_USED=$(ECO_BUILD)/reports/eco_plan.tsv \
	  CHECK_DIR=$(ECO_CHECK_DIR)/plan
	$(ECO_ENV) ECO_TERMS=$(ECO_DIR)/terms.tcl ECO_START=$(ECO_START)/6_final.odb \
	  $(PNR_RUN) flow/$(FLOW_BLOCK)/eco_coef_refused.tcl > $(ECO_BUILD)/eco_edit.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco_edit.log; exit 1; }
	@grep -E '^eco: ' $(ECO_BUILD)/eco_edit.log
	$(ECO_ENV) ECO_CHANGES=$(ECO_BUILD)/eco_changes.tcl ECO_EDIT_DEF=$(ECO_BUILD)/eco_edit.def \
	  $(PNR_RUN) flow/lib/eco_route.tcl > $(ECO_BUILD)/eco_route.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_route.log; exit 1; }
	@grep -E '^(eco route|Violations left)' $(ECO_BUILD)/eco_route.log
	$(PYTHON_EXE) flow/lib/eco_splice.py splice --edit $(ECO_BUILD)/eco_edit.def --scratch $(ECO_BUILD)/eco_scratch.def \
	  --changes $(ECO_BUILD)/eco_changes.tcl --branches $(ECO_BUILD)/eco_branches.tcl --out $(ECO_BUILD)/eco_spliced.def \
	  --tcl $(ECO_BUILD)/eco_wires.tcl
	$(ECO_ENV) ECO_CHANGES=$(ECO_BUILD)/eco_changes.tcl ECO_WIRES=$(ECO_BUILD)/eco_wires.tcl \
	  ECO_EDIT_DB=$(ECO_BUILD)/eco_edit.odb $(PNR_RUN) flow/lib/eco_finish.tcl > $(ECO_BUILD)/6_final.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/6_final.log; rm -f $@; exit 1; }
	@grep -E '^eco final' $(ECO_BUILD)/6_final.log
	$(PYTHON_EXE) flow/lib/eco_splice.py compare --released $(ECO_START)/6_final.def --changed $(ECO_BUILD)/6_final.def \
	  --changes $(ECO_BUILD)/eco_changes.tcl --spliced $(ECO_BUILD)/eco_spliced.def | tee $(ECO_BUILD)/reports/eco_wiring.txt \
	  || { rm -f $@; exit 1; }

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;
endif

# GDS, pictures and views by the flow's own rules on the ECO's folder
ECO_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_NETLIST=$(ECO_NETLIST) \
  -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.v

# a close view of the used spares and the changed nets
$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/6_final.def flow/lib/eco_picture.tcl
	BLOCK=$(FLOW_BLOCK) KIT_TCL=$(FLOW_KIT) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PREFIX=eco2_ \
	  PICTURE_REGISTERS="$$(tail -n +2 $(ECO_BUILD)/reports/eco_spares.tsv | cut -f1 | tr '\n' ' ')" \
	  PICTURE_NETS=$(ECO_BUILD)/reports/eco_touched.txt PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/lib/eco_picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_picture.log; exit 1; }
	@test -s $@

eco-layout: $(ECO_BUILD)/6_final.odb
	$(ECO_FLOW) $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png
	$(MAKE) --no-print-directory $(ECO_BUILD)/eco_cells.png

# The clock tree and the ports are release 1.6's ([frozen] clock_tree and
# pins), so the constraint views are release 1.6's resolved constraints read
# again. Resolving the constraints anew picks the register nearest the mean
# clock arrival as the ports' reference, which a change of a fraction of a
# picosecond in the mean moves to another register.
ECO_VIEW_SDC = $(foreach mode,$(VIEW_MODES),VIEW_SDC_$(mode)=$(ECO_START)/views/$(FLOW_TOP)_$(mode).sdc)

# a clock's minimum period in the timing views is held to the faster grade's period
ECO_CLOCK_PERIODS = core_clk=7.14 reg_clk=20.0

eco-views: eco-layout
	$(ECO_FLOW) views SPARES_USED=$(ECO_USED) $(ECO_VIEW_SDC)

# the project's checks on the changed block
ECO_CHECK_DIR = $(ECO_DIR)/checks
.PHONY: eco-check-clock eco-check-scan-shift eco-check-reset-x eco-check-equivalence

eco-check-clock: CHECK_DIR = $(ECO_CHECK_DIR)
eco-check-clock: $(ECO_BUILD)/6_final.odb checks/clock_tree.tcl
	$(call clock_check,$(ECO_CHECK_DIR)/clock_tree_routed.log,CLOCK_DESIGN=$(ECO_BUILD)/6_final.def \
	  CLOCK_SPEF=$(ECO_BUILD)/6_final.spef CLOCK_REPORT=$(ECO_CHECK_DIR)/clock_tree_routed)

# every chain in release 1.6's order and length
eco-check-scan-shift: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-scan-shift SCAN_DESIGN=$(ECO_BUILD)/6_final.def SIM_CHECK_DIR=$(ECO_DIR)/v2 \
	  SCAN_ORDER=$(CURDIR)/$(ECO_DIR)/v2/scan_order.txt
	$(MAKE) --no-print-directory check-scan-shift SCAN_DESIGN=$(ECO_START)/6_final.def SIM_CHECK_DIR=$(ECO_DIR)/v2_release \
	  SCAN_ORDER=$(CURDIR)/$(ECO_DIR)/v2_release/scan_order.txt
	cmp $(ECO_DIR)/v2/scan_order.txt $(ECO_DIR)/v2_release/scan_order.txt
	@echo "eco: every scan chain has release 1.6's flops in release 1.6's order"

# four-state reset of the patched RTL and of the ECO's final netlist, with the
# patched bench, which reads STATUS and ID after the release
eco-check-reset-x: $(ECO_BUILD)/6_final.odb $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory check-reset-x-rtl RESET_FILES=$(ECO_SRC)/rtl/files.f \
	  RESET_BENCH=$(CURDIR)/$(ECO_SRC)/tb/reset_x_tb.sv SIM_CHECK_DIR=$(ECO_DIR)/v2
	$(MAKE) --no-print-directory check-reset-x-synth RESET_NETLIST=$(ECO_BUILD)/6_final.v \
	  RESET_BENCH=$(CURDIR)/$(ECO_SRC)/tb/reset_x_tb.sv SIM_CHECK_DIR=$(ECO_DIR)/v2

# the patched RTL against its synthesis, and that against the ECO's final netlist
eco-check-equivalence: $(ECO_BUILD)/6_final.odb $(ECO_NETLIST)
	$(ECO_SYNTH_MAKE) check-equivalence-synth
	$(ECO_SYNTH_MAKE) check-equivalence-final EQFINAL_DIR=$(ECO_DIR)/equivalence_final EQFINAL_ODB=$(ECO_BUILD)/6_final.odb

# hold cells, make-up, power groups and views with the used spares apart
# The hold records are release 1.6's, since the ECO adds no cell.
ECO_USED = $(ECO_BUILD)/reports/eco_spares.tsv
ECO_MEASURE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) SPARES_USED=$(ECO_USED) \
  HOLD_RECORDS="$(filter-out %/hold_cells_removed.txt,$(wildcard $(ECO_START)/reports/hold_cells_*.txt))" \
  HOLD_REMOVED=$(ECO_START)/reports/hold_cells_removed.txt MAKEUP_REFERENCE=$(ECO_START)/2_floorplan.def

.PHONY: eco-hold-cells eco-netlist-makeup eco-clock-power eco-check-views eco-compare-views eco-check-place
eco-hold-cells: $(ECO_BUILD)/6_final.odb
	$(ECO_MEASURE) hold-cells

eco-netlist-makeup: $(ECO_BUILD)/6_final.odb
	$(ECO_MEASURE) netlist-makeup

eco-clock-power: $(ECO_BUILD)/6_final.odb
	$(ECO_MEASURE) clock-power POWER_TABLE=$(BUILD)/signoff/pse_coef_refused/power/instances.tsv

eco-check-views: eco-views
	$(ECO_FLOW) check-views SPARES_USED=$(ECO_USED) CHECK_DIR=$(ECO_CHECK_DIR)

# the views against release 1.6's
eco-compare-views: eco-views
	$(ECO_FLOW) compare-views-release VIEWS_REFERENCE=$(ECO_START)/views COMPARE_OUT=$(ECO_CHECK_DIR)/compare_views.log \
	  COMPARE_PERIODS="$(ECO_CLOCK_PERIODS)"

# the spares on the ECO's layout: every unused one as in release 1.6 and the
# used ones as the ECO lists them, with release 1.6's three reaches
eco-check-place: $(ECO_BUILD)/6_final.odb
	$(ECO_FLOW) check-place-final SPARES_USED=$(ECO_USED) CHECK_DIR=$(ECO_CHECK_DIR)

# the layers that differ from release 1.6's GDS: Metal1 to Metal3 and Via1 and
# Via2 at most, every base layer identical
.PHONY: eco-check-gds-layers
eco-check-gds-layers: CHECK_DIR = $(ECO_CHECK_DIR)
eco-check-gds-layers: eco-layout
	$(MAKE) --no-print-directory check-gds-layers GDS_REFERENCE=$(ECO_START)/6_final.gds GDS_CHANGED=$(ECO_BUILD)/6_final.gds \
	  GDS_LAYERS_LOG=$(ECO_CHECK_DIR)/gds_layers.log
