FLOW_BLOCK ?= pse
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_KIT ?= build/kit/kit.tcl
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_SDC ?= constraints/pse_func.sdc
FLOW_SDC_SHIFT ?= constraints/pse_shift.sdc
OPENROAD ?= openroad

# top of the block, from its setup
FLOW_TOP := $(shell echo 'source flow/$(FLOW_BLOCK)/setup.tcl; puts $$top' | tclsh)
ifeq ($(FLOW_TOP),)
$(error flow/$(FLOW_BLOCK)/setup.tcl gives no top)
endif

FLOW_ENV = BLOCK=$(FLOW_BLOCK) BUILD_DIR=$(FLOW_BUILD) KIT_TCL=$(FLOW_KIT) \
  NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FLOW_SDC)
FLOW_SETUP = flow/$(FLOW_BLOCK)/setup.tcl flow/lib/common.tcl $(FLOW_KIT) \
  $(filter-out $(FLOW_KIT),$(wildcard $(dir $(FLOW_KIT))*.tcl))

# content stamps
# A stage's stamp holds the sums of its inputs and is replaced only when they
# change, so the stage reruns on content, not on dates.
define flow_stamp
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The router's command line (PNR_RUN) is set in tools/tools.mk.
define flow_run
@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
$(FLOW_ENV) $(2) $(PNR_RUN) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.PHONY: FORCE floorplan place check-place check-place-final check-sram-reset check-selftest
FORCE:

# floorplan
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SETUP) flow/$(FLOW_BLOCK)/floorplan.tcl $(wildcard flow/$(FLOW_BLOCK)/pins.tcl) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/power_grid.tcl

$(FLOW_BUILD)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	$(call flow_run,flow/lib/floorplan.tcl,,$(FLOW_BUILD)/2_floorplan.log)
	@grep -E '^(outline|starting point|west strip|middle column|east column|scan swap)' $(FLOW_BUILD)/2_floorplan.log

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_BUILD)/2_floorplan.odb ;

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# placement
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SDC) /opt/signoff/sdc.tcl $(FLOW_SETUP) \
  flow/lib/place.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/spares.tcl

$(FLOW_BUILD)/3_place.md5: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.md5
	$(call flow_run,flow/lib/place.tcl,,$(FLOW_BUILD)/3_place.log)
	@grep -E '^scan ' $(FLOW_BUILD)/3_place.log

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb ;

$(FLOW_BUILD)/reports/3_place.log: $(FLOW_BUILD)/3_place.odb flow/lib/report.tcl flow/lib/stage.tcl flow/lib/common.tcl
	@mkdir -p $(@D)
	$(call flow_run,flow/lib/report.tcl,REPORT_STAGE=3_place,$@)
	@grep -E '^(setup|hold|scan enable)' $@

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.def flow/lib/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(FLOW_BUILD)/3_place_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/3_place_picture.log; exit 1; }
	@test -s $@

place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/3_place.log $(FLOW_BUILD)/3_place.png

# own checks
CHECK_DIR = $(FLOW_BUILD)/checks

# A check passes on its exit code and its summary line, so a crash fails.
# A fourth argument runs the check in another program than OpenROAD.
define check_run
@mkdir -p $(CHECK_DIR)
@status=0; $(FLOW_ENV) $(2) $(or $(4),$(OPENROAD) -no_init -exit) $(1) > $(3) 2>&1 || status=$$?; \
  grep -E '^(ok|FAIL|skip|info|placement targets|SRAM input reset)' $(3) || true; \
  grep -q -E '^(placement targets|SRAM input reset):' $(3) || { tail -20 $(3); status=1; }; \
  exit $$status
endef

# Used spares are listed by SPARES_USED (cell and function, tab-separated), and
# SPARE_REACH_LIMIT replaces the 250 um of the three reaches with a stated target.
SPARES_USED ?=
SPARE_REACH_LIMIT ?=
SPARE_ENV = $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) $(if $(SPARE_REACH_LIMIT),SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT))

check-place: $(FLOW_BUILD)/3_place.def $(FLOW_NETLIST)
	$(call check_run,checks/place_targets.tcl,PLACE_DEF=$< $(SPARE_ENV),$(CHECK_DIR)/place_targets.log)

# The final layout is checked in its database, because only the database holds
# the dont_touch marks, and only the router reads the router's databases.
check-place-final: $(FLOW_BUILD)/6_final.odb $(FLOW_NETLIST)
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
	$(call check_run,checks/place_targets.tcl,PLACE_DB=$< $(SPARE_ENV),$(CHECK_DIR)/place_targets_final.log,$(PNR_RUN))

check-sram-reset: $(FLOW_BUILD)/3_place.def
	$(call check_run,checks/sram_reset.tcl,SRAM_DESIGN=$<,$(CHECK_DIR)/sram_reset.log)

# a bad copy of the placed DEF from a sed script of tests/cases, which must
# change it, and the placement targets check run on it, which must fail
define place_bad_case
sed -f tests/cases/$(1).sed $< > $(CHECK_DIR)/$(1).def
! cmp -s $< $(CHECK_DIR)/$(1).def
! $(FLOW_ENV) PLACE_DEF=$(CHECK_DIR)/$(1).def $(OPENROAD) -no_init -exit \
  checks/place_targets.tcl > $(CHECK_DIR)/$(1).log 2>&1
endef

# Each check must fail on its bad input, with the fault that the input holds.
# The scan case swaps the scan inputs of two capture registers with those of
# two registers of the reg_clk chain, so the chains trade tails there and the
# capture group is split over both, wherever the placement put it. The spare
# cases take one cell out of a group and one whole group out of the layout,
# and clear one spare gate's dont_touch in a copy of the database.
check-selftest: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.odb $(FLOW_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(call place_bad_case,place_targets_bad)
	grep -E '^FAIL macro .*u_coef_hi.* is in R90' $(CHECK_DIR)/place_targets_bad.log
	$(call place_bad_case,place_targets_scan_bad)
	grep -E '^FAIL capture group u_integrate\.u_fetch\.u_capture_gate\.u_cell .*: 64 flops on chain .*, ([2-9]|[1-9][0-9]+) entries' \
	  $(CHECK_DIR)/place_targets_scan_bad.log
	grep -E '^ok   capture group g_relax\\\[0\\\]\.u_relax\.u_fetch\.u_capture_gate\.u_cell .*, 1 entry' \
	  $(CHECK_DIR)/place_targets_scan_bad.log
	$(call place_bad_case,place_targets_spare_cell_bad)
	grep -E '^FAIL spare group solve_00: 22 of 23 cells, nand2_1 missing' $(CHECK_DIR)/place_targets_spare_cell_bad.log
	$(call place_bad_case,place_targets_spare_group_bad)
	grep -E '^FAIL spare groups of west: 01 missing among 00 to [0-9]{2}$$' $(CHECK_DIR)/place_targets_spare_group_bad.log
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
	PLACE_DB_SOURCE=$(FLOW_BUILD)/3_place.odb PLACE_DB_BAD=$(CHECK_DIR)/place_targets_dont_touch_bad.odb \
	  $(PNR_RUN) tests/cases/place_targets_dont_touch_bad.tcl > $(CHECK_DIR)/place_targets_dont_touch_bad_odb.log 2>&1
	! $(FLOW_ENV) PLACE_DB=$(CHECK_DIR)/place_targets_dont_touch_bad.odb $(PNR_RUN) \
	  checks/place_targets.tcl > $(CHECK_DIR)/place_targets_dont_touch_bad.log 2>&1
	grep -E '^FAIL spare group west_02: inv_1 not dont_touch' $(CHECK_DIR)/place_targets_dont_touch_bad.log
	tclsh tests/cases/scan_cuts.tcl
	! $(FLOW_ENV) SRAM_DESIGN=tests/cases/sram_reset_bad.v SRAM_TOP=sram_reset_bad $(OPENROAD) -no_init -exit \
	  checks/sram_reset.tcl > $(CHECK_DIR)/sram_reset_bad.log 2>&1
	grep -E '^FAIL u_sram/A_MEN comes from u_enable' $(CHECK_DIR)/sram_reset_bad.log
	@echo "both checks failed on their bad inputs, and the chain cuts kept every capture group whole"

# spare cells in use, on copies of the final database
# tests/cases/spare_used_bad.tcl makes each copy: input A of solve_00's nand2_0
# moved onto a register output (rewire), solve_00's flop_1 moved onto flop_0's
# core_clk leaf (clock) and west_02's flop_0 marked dont_touch (dont_touch).
# With solve_00 incomplete the row sites reach 352.5 um, because its neighbours
# are over 250 um away, so the cases that must pass state a target of 360 um.
.PHONY: check-spare-selftest
SPARE_CASE_DIR = $(CHECK_DIR)/spare_used
SPARE_CASE_LIMIT = 360

define spare_case_db
PLACE_DB_SOURCE=$(FLOW_BUILD)/6_final.odb PLACE_DB_BAD=$(SPARE_CASE_DIR)/$(1).odb SPARE_CASE=$(1) \
  $(PNR_RUN) tests/cases/spare_used_bad.tcl > $(SPARE_CASE_DIR)/$(1)_odb.log 2>&1 \
  || { tail -20 $(SPARE_CASE_DIR)/$(1)_odb.log; exit 1; }
endef

# the check on a database with extra settings, into a log of the case's name
define spare_case_run
$(FLOW_ENV) PLACE_DB=$(1) $(2) $(PNR_RUN) checks/place_targets.tcl > $(SPARE_CASE_DIR)/$(3).log 2>&1
endef

check-spare-selftest: $(FLOW_BUILD)/6_final.odb $(FLOW_NETLIST) tests/cases/spare_used_bad.tcl \
  tests/cases/spare_used.tsv tests/cases/spare_used_bad.tsv
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
	rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	printf 'cell\tfunction\n' > $(SPARE_CASE_DIR)/none.tsv
	$(call spare_case_run,$<,SPARES_USED=$(SPARE_CASE_DIR)/none.tsv,none) || { tail -20 $(SPARE_CASE_DIR)/none.log; exit 1; }
	grep -E '^ok   used spares: 0 listed in ' $(SPARE_CASE_DIR)/none.log
	$(call spare_case_db,rewire)
	! cmp -s $< $(SPARE_CASE_DIR)/rewire.odb
	! $(call spare_case_run,$(SPARE_CASE_DIR)/rewire.odb,,rewire_unlisted)
	grep -E '^FAIL used spare missing from the list: spare_solve_00_nand2_0 \(nand2_0/A not on a tie of the group\)$$' \
	  $(SPARE_CASE_DIR)/rewire_unlisted.log
	! $(call spare_case_run,$(SPARE_CASE_DIR)/rewire.odb,SPARES_USED=tests/cases/spare_used.tsv,rewire_listed_250)
	grep -E '^FAIL reach of row sites: .*, [1-9][0-9]* beyond 250 um of the nearest of 48 complete spare groups ' \
	  $(SPARE_CASE_DIR)/rewire_listed_250.log
	$(call spare_case_run,$(SPARE_CASE_DIR)/rewire.odb,SPARES_USED=tests/cases/spare_used.tsv SPARE_REACH_LIMIT=$(SPARE_CASE_LIMIT),rewire_listed) \
	  || { grep -E '^FAIL' $(SPARE_CASE_DIR)/rewire_listed.log; exit 1; }
	grep -E '^ok   spare group solve_00: 23 cells in .*, incomplete, used: nand2_0$$' $(SPARE_CASE_DIR)/rewire_listed.log
	grep -E '^ok   used spare spare_solve_00_nand2_0 \(sg13g2_nand2_1, rewired\): ' $(SPARE_CASE_DIR)/rewire_listed.log
	grep -E '^ok   reach of row sites: .*, 0 beyond $(SPARE_CASE_LIMIT) um of the nearest of 48 complete spare groups ' \
	  $(SPARE_CASE_DIR)/rewire_listed.log
	grep -E '^info remaining reach of nand2: .* of the nearest of 97 unused nand2 cells ' $(SPARE_CASE_DIR)/rewire_listed.log
	$(call spare_case_run,$<,SPARES_USED=tests/cases/spare_used.tsv SPARE_REACH_LIMIT=$(SPARE_CASE_LIMIT),plan) \
	  || { grep -E '^FAIL' $(SPARE_CASE_DIR)/plan.log; exit 1; }
	grep -E '^ok   used spare spare_solve_00_nand2_0 \(sg13g2_nand2_1, in the spare state\): ' $(SPARE_CASE_DIR)/plan.log
	! $(call spare_case_run,$<,SPARES_USED=tests/cases/spare_used_bad.tsv,list_bad)
	grep -E '^FAIL used spare u_integrate\.u_fetch\.u_capture_gate\.u_cell is no spare cell$$' $(SPARE_CASE_DIR)/list_bad.log
	$(call spare_case_db,clock)
	! $(call spare_case_run,$(SPARE_CASE_DIR)/clock.odb,,clock)
	grep -E '^FAIL spare group solve_00: flop_1 on core_clk, not reg_clk, ' $(SPARE_CASE_DIR)/clock.log
	$(call spare_case_db,dont_touch)
	! $(call spare_case_run,$(SPARE_CASE_DIR)/dont_touch.odb,,dont_touch)
	grep -E '^FAIL spare group west_02: flop_0 dont_touch, ' $(SPARE_CASE_DIR)/dont_touch.log
	@echo "the spare check failed on an unlisted rewired gate, a list naming no spare, a solve flop_1 on core_clk and a dont_touch spare flop, and passed the listed gate and the plan"

# A stage's run time goes into the stage's line of reports/run_times.txt.
define stage_run
@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set" >&2; exit 1; }
@mkdir -p $(FLOW_BUILD)/reports
@start=$$(date +%s); $(FLOW_ENV) $(2) $(PNR_RUN) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
  seconds=$$(( $$(date +%s) - start )); \
  { grep -v "^$(notdir $(basename $(3))) " $(FLOW_BUILD)/reports/run_times.txt 2>/dev/null || true; \
    echo "$(notdir $(basename $(3))) $$seconds s"; } > $(FLOW_BUILD)/reports/run_times.new; \
  mv $(FLOW_BUILD)/reports/run_times.new $(FLOW_BUILD)/reports/run_times.txt; \
  echo "$(notdir $(basename $(3))): $$seconds s"
endef

.PHONY: cts route recover eco final views stages check-clock check-clock-selftest check-clock-cells-selftest

# clock tree
CTS_INPUTS = $(FLOW_BUILD)/3_place.odb $(FLOW_SDC) /opt/signoff/sdc.tcl $(FLOW_SETUP) \
  flow/lib/cts.tcl flow/lib/stage.tcl flow/$(FLOW_BLOCK)/clock.tcl

$(FLOW_BUILD)/4_cts.md5: $(CTS_INPUTS) FORCE
	$(call flow_stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.md5 | $(FLOW_BUILD)/reports/placement.record
	$(call stage_run,flow/lib/cts.tcl,,$(FLOW_BUILD)/4_cts.log)
	@grep -E '^(clock (taps|trunk|balance|macro)|stage|guard band)' $(FLOW_BUILD)/4_cts.log

$(FLOW_BUILD)/4_cts.def $(FLOW_BUILD)/4_cts_slow.spef $(FLOW_BUILD)/4_cts_fast.spef: $(FLOW_BUILD)/4_cts.odb ;

cts: $(FLOW_BUILD)/4_cts.odb

# global route, antennas and fill
GRT_INPUTS = $(FLOW_BUILD)/4_cts.odb $(FLOW_SDC) $(FLOW_SETUP) flow/lib/route.tcl flow/lib/stage.tcl

$(FLOW_BUILD)/5_1_grt.md5: $(GRT_INPUTS) FORCE
	$(call flow_stamp,$(GRT_INPUTS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.md5
	$(call stage_run,flow/lib/route.tcl,ROUTE_STEP=global,$(FLOW_BUILD)/5_1_grt.log)
	@grep -E '^(global route|stage|guard band)' $(FLOW_BUILD)/5_1_grt.log

$(FLOW_BUILD)/5_1_grt.guide: $(FLOW_BUILD)/5_1_grt.odb ;

# detailed route, on at most eight threads (router_threads in the setup)
DRT_INPUTS = $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/5_1_grt.guide $(FLOW_SETUP) flow/lib/route.tcl flow/lib/stage.tcl

$(FLOW_BUILD)/5_route.md5: $(DRT_INPUTS) FORCE
	$(call flow_stamp,$(DRT_INPUTS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.md5
	$(call stage_run,flow/lib/route.tcl,ROUTE_STEP=detailed,$(FLOW_BUILD)/5_route.log)
	@grep -E '^(detailed route|stage|guard band)' $(FLOW_BUILD)/5_route.log

$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_route.odb ;

route: $(FLOW_BUILD)/5_route.odb

# hold recovery on the routed block, on the setup's thread counts
RECOVER_INPUTS = $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_1_grt.guide $(FLOW_SDC) $(FLOW_SETUP) \
  flow/lib/recover.tcl flow/lib/stage.tcl

$(FLOW_BUILD)/5_recover.md5: $(RECOVER_INPUTS) FORCE
	$(call flow_stamp,$(RECOVER_INPUTS))

$(FLOW_BUILD)/5_recover.odb: $(FLOW_BUILD)/5_recover.md5
	$(call stage_run,flow/lib/recover.tcl,,$(FLOW_BUILD)/5_recover.log)
	@grep -E '^(recovery|stage|guard band)' $(FLOW_BUILD)/5_recover.log

$(FLOW_BUILD)/5_recover.def $(FLOW_BUILD)/5_recover.spef $(FLOW_BUILD)/5_recover.guide: $(FLOW_BUILD)/5_recover.odb ;

recover: $(FLOW_BUILD)/5_recover.odb

# scripted ECO on the routed block
ECO_INPUTS = $(FLOW_BUILD)/5_recover.odb $(FLOW_BUILD)/5_recover.guide $(FLOW_SDC) $(FLOW_SETUP) \
  flow/$(FLOW_BLOCK)/eco.tcl flow/lib/stage.tcl

$(FLOW_BUILD)/5_eco.md5: $(ECO_INPUTS) FORCE
	$(call flow_stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.md5
	$(call stage_run,flow/$(FLOW_BLOCK)/eco.tcl,,$(FLOW_BUILD)/5_eco.log)
	@grep -E '^(eco|stage|guard band)' $(FLOW_BUILD)/5_eco.log

$(FLOW_BUILD)/5_eco.def $(FLOW_BUILD)/5_eco.spef: $(FLOW_BUILD)/5_eco.odb ;

eco: $(FLOW_BUILD)/5_eco.odb

# final database, netlist, GDS and picture
FINAL_INPUTS = $(FLOW_BUILD)/5_eco.odb $(FLOW_SETUP) flow/lib/finish.tcl

$(FLOW_BUILD)/6_final.md5: $(FINAL_INPUTS) FORCE
	$(call flow_stamp,$(FINAL_INPUTS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.md5
	$(call stage_run,flow/lib/finish.tcl,,$(FLOW_BUILD)/6_final.log)
	@grep -E '^final' $(FLOW_BUILD)/6_final.log

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb ;

# The cells' and SRAMs' own layouts replace their LEF views. The kit's pins
# are on datatype 2 with labels on 25, which its decks read, so no pin layer
# is copied.
GDS_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PYTHON_EXE ?= python3

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def flow/lib/gds.py $(FLOW_KIT)
	lefs=$$(echo 'source $(FLOW_KIT); puts [join [list $$kit_tech_lef $$kit_cell_lef {*}$$kit_macro_lefs]]' | tclsh); \
	gds=$$(echo 'source $(FLOW_KIT); puts [join $$kit_gds]' | tclsh); \
	$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(FLOW_TOP) --map $(GDS_MAP) --out $@.new \
	  $$(printf -- '--lef %s ' $$lefs) $$(printf -- '--gds %s ' $$gds) > $(FLOW_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_final_gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(FLOW_BUILD)/6_final_gds.log

# The final picture colours each unit's cells, which takes the gui's highlights.
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.def flow/lib/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/lib/picture.tcl > $(FLOW_BUILD)/6_final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_final_picture.log; exit 1; }
	@test -s $@

final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png

# spare cells that an ECO wired in, as its stage lists them (cell and function)

# hand-off views
# Logs and the timing-model constraints go beside the views, so the hand-off
# folder holds the views alone.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_WORK = $(FLOW_BUILD)/views_work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func func_140 shift
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(FLOW_TOP),.gds .lef .v _pg.v $(VIEW_MODES:%=_%.sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) _spares.tsv)

$(VIEW_DIR)/$(FLOW_TOP)_%.spef: $(FLOW_BUILD)/6_final.odb flow/lib/views.tcl
	@mkdir -p $(VIEW_WORK)
	$(call stage_run,flow/lib/views.tcl,VIEW_STEP=parasitics VIEW_CORNER=$*,$(VIEW_WORK)/views_parasitics_$*.log)

# The mode's own constraints are read against this layout's clock tree and
# written out resolved, so the view sources nothing. Each speed grade has its
# functional view: func keeps the constraints' own 8.51 ns (117.5 MHz), and
# func_140 sets the core period to 7.14 ns (140 MHz).
VIEW_SDC_func = $(FLOW_SDC)
VIEW_SDC_func_140 = $(FLOW_SDC)
VIEW_SDC_shift = $(FLOW_SDC_SHIFT)
VIEW_CORE_PERIOD_func_140 = 7.14

$(VIEW_MODES:%=$(VIEW_DIR)/$(FLOW_TOP)_%.sdc): $(VIEW_DIR)/$(FLOW_TOP)_%.sdc: $(FLOW_BUILD)/6_final.odb \
  $(FLOW_SDC) $(FLOW_SDC_SHIFT) /opt/signoff/sdc.tcl $(VIEW_CORNERS:%=$(VIEW_DIR)/$(FLOW_TOP)_%.spef) flow/lib/views.tcl
	$(call stage_run,flow/lib/views.tcl,VIEW_STEP=constraints VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*) \
	  VIEW_CORE_PERIOD=$(VIEW_CORE_PERIOD_$*),$(VIEW_WORK)/views_$*.log)

# Timing views are made from the functional view without the driving cells,
# which name the slow library and would be counted into every arc. The arcs
# do not follow the core period (the 140 MHz view gave the same Liberty to
# 0.01 ps), so one set serves both grades, made from the 117.5 MHz view as in
# earlier releases.
$(VIEW_WORK)/timing_model.sdc: $(VIEW_DIR)/$(FLOW_TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(FLOW_TOP)_%.lib: $(FLOW_BUILD)/6_final.odb $(VIEW_DIR)/$(FLOW_TOP)_%.spef $(VIEW_WORK)/timing_model.sdc \
  flow/lib/views.tcl
	$(call stage_run,flow/lib/views.tcl,VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/timing_model.sdc,$(VIEW_WORK)/views_model_$*.log)

$(VIEW_DIR)/$(FLOW_TOP).lef: $(FLOW_BUILD)/6_final.odb flow/lib/views.tcl
	@mkdir -p $(VIEW_WORK)
	$(call stage_run,flow/lib/views.tcl,VIEW_STEP=abstract,$(VIEW_WORK)/views_abstract.log)

$(VIEW_DIR)/$(FLOW_TOP).v $(VIEW_DIR)/$(FLOW_TOP)_pg.v: $(VIEW_DIR)/$(FLOW_TOP).lef ;

# one row a spare cell, with its master, group, area, place and a flop's clock,
# and with an ECO's used list what each cell serves
# The stamp holds the list's sum, so a list given, changed or dropped remakes the view.
$(VIEW_WORK)/spares_used.md5: FORCE
	@mkdir -p $(@D)
	@{ echo "used spares: $(or $(SPARES_USED),none)"; $(if $(SPARES_USED),md5sum $(SPARES_USED);) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_DIR)/$(FLOW_TOP)_spares.tsv: $(FLOW_BUILD)/6_final.odb flow/lib/views.tcl flow/lib/scan.tcl $(VIEW_WORK)/spares_used.md5
	@mkdir -p $(VIEW_WORK)
	$(call stage_run,flow/lib/views.tcl,VIEW_STEP=spares VIEW_SPARES_USED=$(SPARES_USED),$(VIEW_WORK)/views_spares.log)
	@grep '^spare list:' $(VIEW_WORK)/views_spares.log

$(VIEW_DIR)/$(FLOW_TOP).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)
	@rm -f $(filter-out $(VIEW_FILES),$(wildcard $(VIEW_DIR)/*))
	@ls -l $^

# stage record
# Synthesis and placement are timed here, ahead of the clock tree; the later
# stages add their own lines as they run.
$(FLOW_BUILD)/reports/placement.record: $(FLOW_NETLIST) $(FLOW_BUILD)/3_place.odb flow/lib/record.tcl flow/lib/stage.tcl \
  flow/lib/common.tcl
	$(call stage_run,flow/lib/record.tcl,RECORD_STAGE=synthesis,$(FLOW_BUILD)/reports/record_synthesis.log)
	$(call stage_run,flow/lib/record.tcl,RECORD_STAGE=placement,$(FLOW_BUILD)/reports/record_placement.log)
	@grep -h '^guard band' $(FLOW_BUILD)/reports/record_synthesis.log $(FLOW_BUILD)/reports/record_placement.log
	@touch $@

stages: $(FLOW_BUILD)/reports/placement.record
	@column -s, -t $(FLOW_BUILD)/reports/stages.csv
	@cat $(FLOW_BUILD)/reports/run_times.txt

# insertion and skew of the clock trees
# After the tree the wires are estimated on global routes, at the two corners
# that the tree stage loads; after the ECO they are extracted, at all three.
CLOCK_CHECK = $(OPENROAD) -no_init -exit checks/clock_tree.tcl

define clock_check
@mkdir -p $(CHECK_DIR)
@status=0; $(FLOW_ENV) $(2) $(CLOCK_CHECK) > $(1) 2>&1 || status=$$?; \
  sed -n '/^clock tree of/,$$p' $(1); \
  grep -q '^clock tree: ' $(1) || { tail -20 $(1); status=1; }; \
  exit $$status
endef

# Both layouts are checked before the rule fails on either.
check-clock: $(FLOW_BUILD)/4_cts.def $(FLOW_BUILD)/4_cts_slow.spef $(FLOW_BUILD)/5_eco.def $(FLOW_BUILD)/5_eco.spef checks/clock_tree.tcl
	@status=0; \
	$(MAKE) --no-print-directory clock-check-cts || status=1; \
	$(MAKE) --no-print-directory clock-check-routed || status=1; \
	exit $$status

.PHONY: clock-check-cts clock-check-routed
clock-check-cts:
	$(call clock_check,$(CHECK_DIR)/clock_tree_cts.log,CLOCK_DESIGN=$(FLOW_BUILD)/4_cts.def \
	  CLOCK_SPEF=$(FLOW_BUILD)/4_cts_CORNER.spef CLOCK_CORNERS="slow fast" CLOCK_REPORT=$(CHECK_DIR)/clock_tree_cts)

clock-check-routed:
	$(call clock_check,$(CHECK_DIR)/clock_tree_routed.log,CLOCK_DESIGN=$(FLOW_BUILD)/5_eco.def CLOCK_SPEF=$(FLOW_BUILD)/5_eco.spef \
	  CLOCK_REPORT=$(CHECK_DIR)/clock_tree_routed)

# The check must fail on a tree that breaks a limit: the skew limit is cut
# to 50 ps, which no tree of this block meets.
check-clock-selftest: $(FLOW_BUILD)/4_cts.def $(FLOW_BUILD)/4_cts_slow.spef checks/clock_tree.tcl
	@mkdir -p $(CHECK_DIR)
	! $(FLOW_ENV) CLOCK_DESIGN=$< CLOCK_SPEF=$(FLOW_BUILD)/4_cts_CORNER.spef CLOCK_CORNERS="slow fast" \
	  CLOCK_MAX_SKEW=0.05 $(CLOCK_CHECK) > $(CHECK_DIR)/clock_tree_bad.log 2>&1
	grep -E '^FAIL core_clk at slow: .*skew [0-9.]+ ns \(limit 0.05\)' $(CHECK_DIR)/clock_tree_bad.log
	@echo "the clock tree check failed on a skew limit of 50 ps"

# A small hand-written block must pass with every clock cell on the kit list,
# and its bad copy must fail on each cell that the sed script puts in. It needs
# no layout, so arrivals carry no wire delay.
CLOCK_CELLS_CASE = tests/cases/clock_cells
CLOCK_CELLS_DIR = $(CHECK_DIR)/clock_cells_selftest
CLOCK_CELLS_RUN = $(FLOW_ENV) CLOCK_TOP=clock_cells CLOCK_SDC=$(CLOCK_CELLS_CASE).sdc

check-clock-cells-selftest: $(FLOW_KIT) checks/clock_tree.tcl $(CLOCK_CELLS_CASE).v $(CLOCK_CELLS_CASE).sdc \
  $(CLOCK_CELLS_CASE)_bad.sed
	rm -rf $(CLOCK_CELLS_DIR) && mkdir -p $(CLOCK_CELLS_DIR)
	$(CLOCK_CELLS_RUN) CLOCK_NETLIST=$(CLOCK_CELLS_CASE).v CLOCK_REPORT=$(CLOCK_CELLS_DIR)/good \
	  $(CLOCK_CHECK) > $(CLOCK_CELLS_DIR)/good.log 2>&1 || { tail -20 $(CLOCK_CELLS_DIR)/good.log; exit 1; }
	grep -E '^clock tree: every cell on the kit clock list or a clock gate; insertion within' $(CLOCK_CELLS_DIR)/good.log
	grep -E '^core_clk: 1 clock gate \(sg13g2_slgcp_1\), the stated exception to the kit clock list$$' $(CLOCK_CELLS_DIR)/good.log
	grep -E '^core_clk: 3 runs of single-load buffers and inverters, 6 cells: sg13g2_buf_2 3, sg13g2_inv_2 2, sg13g2_buf_4 1$$' \
	  $(CLOCK_CELLS_DIR)/good.log
	grep -E '^core_clk run lengths: 1 cell 1, 2 cells 1, 3 cells 1$$' $(CLOCK_CELLS_DIR)/good.log
	grep -E '^balance cells: 7 in 4 runs \(core_clk 6, reg_clk 1\), longest [0-9.]+ ns ahead of clock_tap_registers$$' \
	  $(CLOCK_CELLS_DIR)/good.log
	grep -P '^core_clk\tu_sram\tRM_IHPSG13_1P_64x64_c2_bm_bist\t2\tsg13g2_inv_2,sg13g2_inv_2\t[0-9.]+$$' $(CLOCK_CELLS_DIR)/good_runs.tsv
	sed -f $(CLOCK_CELLS_CASE)_bad.sed $(CLOCK_CELLS_CASE).v > $(CLOCK_CELLS_DIR)/clock_cells_bad.v
	! cmp -s $(CLOCK_CELLS_CASE).v $(CLOCK_CELLS_DIR)/clock_cells_bad.v
	! $(CLOCK_CELLS_RUN) CLOCK_NETLIST=$(CLOCK_CELLS_DIR)/clock_cells_bad.v CLOCK_REPORT=$(CLOCK_CELLS_DIR)/bad \
	  $(CLOCK_CHECK) > $(CLOCK_CELLS_DIR)/bad.log 2>&1
	grep -E '^FAIL core_clk: 4 cells off the kit clock list: sg13g2_dlygate4sd3_1 2, sg13g2_buf_1 1, sg13g2_nand2_1 1$$' \
	  $(CLOCK_CELLS_DIR)/bad.log
	grep -E '^  2 at or ahead of clock_tap_registers \(sg13g2_buf_8\): sg13g2_buf_1 1, sg13g2_dlygate4sd3_1 1$$' $(CLOCK_CELLS_DIR)/bad.log
	grep -E '^  1 at or ahead of u_gate\.u_cell \(sg13g2_slgcp_1\): sg13g2_dlygate4sd3_1 1$$' $(CLOCK_CELLS_DIR)/bad.log
	grep -E '^  1 at or ahead of u_logic \(sg13g2_nand2_1\): sg13g2_nand2_1 1$$' $(CLOCK_CELLS_DIR)/bad.log
	grep -E '^FAIL reg_clk: 1 cell off the kit clock list: sg13g2_buf_1 1$$' $(CLOCK_CELLS_DIR)/bad.log
	grep -E '^core_clk run lengths: 1 cell 1, 2 cells 1, 3 cells 1$$' $(CLOCK_CELLS_DIR)/bad.log
	grep -P '^core_clk\tclock_tap_gate\tsg13g2_dlygate4sd3_1\tu_gate\.u_cell\tsg13g2_slgcp_1$$' $(CLOCK_CELLS_DIR)/bad_offenders.tsv
	grep -P '^core_clk\tclock_tap_registers\tsg13g2_buf_8\t3\tsg13g2_buf_2,sg13g2_dlygate4sd3_1,sg13g2_buf_1\t[0-9.]+$$' \
	  $(CLOCK_CELLS_DIR)/bad_runs.tsv
	grep -E '^clock tree: 5 cells off the kit clock list; ' $(CLOCK_CELLS_DIR)/bad.log
	@echo "the clock tree check passed the block with kit clock cells and failed its bad copy on every planted cell"

# hold slack of the flow against sign-off's
# Each wire view is the one that a repair stage sees: placement estimates at
# the clock tree, global routes, and extraction at the ECO. Sign-off's timing
# folder comes from a whole run on the same layout.
HOLD_DIR = $(FLOW_BUILD)/hold
HOLD_VIEWS = placement global_route extracted
HOLD_SIGNOFF ?= build/signoff/$(FLOW_BLOCK)/timing

.PHONY: hold-correlation
$(HOLD_DIR)/%.tsv: $(FLOW_BUILD)/6_final.odb flow/lib/hold_slacks.tcl
	@mkdir -p $(@D)
	$(call flow_run,flow/lib/hold_slacks.tcl,HOLD_VIEW=$* HOLD_OUT=$@,$(HOLD_DIR)/$*.log)

hold-correlation: $(foreach view,$(HOLD_VIEWS),$(HOLD_DIR)/$(view).tsv)
	@for view in $(HOLD_VIEWS); do \
	  echo "$$view"; tclsh flow/lib/hold_compare.tcl $(HOLD_DIR)/$$view.tsv $(HOLD_SIGNOFF) || exit 1; \
	done

# timing views against those of another release, arc by arc at each corner
VIEWS_REFERENCE ?=

.PHONY: compare-views
compare-views:
	@test -n "$(VIEWS_REFERENCE)" || { echo "VIEWS_REFERENCE names no views folder" >&2; exit 2; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  $(PYTHON_EXE) flow/lib/lib_compare.py $(VIEWS_REFERENCE)/$(FLOW_TOP)_$$corner.lib $(VIEW_DIR)/$(FLOW_TOP)_$$corner.lib || exit 1; \
	done

# views of a metal-only ECO held to the release that it changes
# The abstract and the constraints must equal the reference's, but for the
# writer's version line (VIEW_STAMP, set in tools/). Every point of every timing
# table must lie within COMPARE_MARGIN_NS or COMPARE_MARGIN_PERCENT of the
# reference's. A 2-cell ECO on release 1.6 moved no point by more than 3.2 ps.
COMPARE_MARGIN_NS ?= 0.02
COMPARE_MARGIN_PERCENT ?= 0.5
COMPARE_PERIODS ?=
VIEW_STAMP ?=
COMPARE_OUT ?= $(CHECK_DIR)/compare_views_release.log
COMPARED_VIEWS = $(FLOW_TOP).lef $(VIEW_MODES:%=$(FLOW_TOP)_%.sdc) $(VIEW_CORNERS:%=$(FLOW_TOP)_%.lib)

.PHONY: compare-views-release compare-views-release-selftest
compare-views-release:
	@test -n "$(VIEWS_REFERENCE)" || { echo "VIEWS_REFERENCE names no views folder" >&2; exit 2; }
	@mkdir -p $(dir $(COMPARE_OUT))
	@status=0; $(PYTHON_EXE) flow/lib/view_compare.py --reference $(VIEWS_REFERENCE) --views $(VIEW_DIR) \
	  $(addprefix --exact ,$(filter-out %.lib,$(COMPARED_VIEWS))) $(addprefix --liberty ,$(filter %.lib,$(COMPARED_VIEWS))) \
	  --margin-ns $(COMPARE_MARGIN_NS) --margin-percent $(COMPARE_MARGIN_PERCENT) $(addprefix --period ,$(COMPARE_PERIODS)) \
	  --stamp '$(VIEW_STAMP)' \
	  > $(COMPARE_OUT) 2>&1 || status=$$?; \
	  cat $(COMPARE_OUT); \
	  test $$status -eq 0 && tail -1 $(COMPARE_OUT) | grep -q -E '^view comparison: [0-9]+ passed, 0 failed$$'

# The views pass against themselves. Copies in which the first setup point of
# reg_wdata[3] in the slow Liberty moved by 0.015 ns must pass and by 0.03 ns
# fail, one whose reg_clk minimum period grew by 5 ns must pass under a 20 ns
# period and fail under 14 ns or with no period stated, and a LEF with
# pix_r[0] on Metal4 must fail. A LEF whose version line
# names another writer build passes, and fails where no stamp is left out.
COMPARE_TEST_DIR = $(CHECK_DIR)/compare_views_selftest

define compare_copy
rm -rf $(COMPARE_TEST_DIR)/$(1) && mkdir -p $(COMPARE_TEST_DIR)/$(1)
ln -s $(abspath $(addprefix $(VIEW_DIR)/,$(filter-out $(2),$(COMPARED_VIEWS)))) $(COMPARE_TEST_DIR)/$(1)/
endef

compare_run = $(MAKE) --no-print-directory compare-views-release VIEWS_REFERENCE=$(VIEW_DIR) VIEW_DIR=$(COMPARE_TEST_DIR)/$(1) \
  COMPARE_MARGIN_NS=0.02 COMPARE_MARGIN_PERCENT=0.5 COMPARE_OUT=$(COMPARE_TEST_DIR)/$(1).log

compare-views-release-selftest:
	$(call compare_copy,same,)
	$(call compare_run,same) > /dev/null
	grep -E '^ok   $(FLOW_TOP)_slow\.lib: [0-9]+ tables, every point equal to the reference.s$$' $(COMPARE_TEST_DIR)/same.log
	$(call compare_copy,within,$(FLOW_TOP)_slow.lib)
	awk -v delta=0.015 -f tests/cases/views_lib_shift.awk $(VIEW_DIR)/$(FLOW_TOP)_slow.lib > $(COMPARE_TEST_DIR)/within/$(FLOW_TOP)_slow.lib
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(COMPARE_TEST_DIR)/within/$(FLOW_TOP)_slow.lib
	$(call compare_run,within) > /dev/null
	grep -E '^ok   $(FLOW_TOP)_slow\.lib: [0-9]+ tables, largest difference \+0\.0150 ns at reg_wdata\[3\] rise_constraint from reg_clk \(setup_rising\), entry 1,1: ' \
	  $(COMPARE_TEST_DIR)/within.log
	$(call compare_copy,beyond,$(FLOW_TOP)_slow.lib)
	awk -v delta=0.03 -f tests/cases/views_lib_shift.awk $(VIEW_DIR)/$(FLOW_TOP)_slow.lib > $(COMPARE_TEST_DIR)/beyond/$(FLOW_TOP)_slow.lib
	! $(call compare_run,beyond) > /dev/null 2>&1
	grep -E '^FAIL $(FLOW_TOP)_slow\.lib: .*; 0 arcs or pins unmatched, 1 table beyond 0\.02 ns or 0\.5 %$$' $(COMPARE_TEST_DIR)/beyond.log
	grep -E '^ +reg_wdata\[3\] rise_constraint from reg_clk \(setup_rising\): \+0\.0300 ns, entry 1,1: ' $(COMPARE_TEST_DIR)/beyond.log
	$(call compare_copy,period,$(FLOW_TOP)_slow.lib)
	awk -v delta=5 -f tests/cases/views_lib_period.awk $(VIEW_DIR)/$(FLOW_TOP)_slow.lib > $(COMPARE_TEST_DIR)/period/$(FLOW_TOP)_slow.lib
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(COMPARE_TEST_DIR)/period/$(FLOW_TOP)_slow.lib
	$(call compare_run,period) COMPARE_PERIODS="reg_clk=20.0" > /dev/null
	grep -E '^ +reg_clk rise_constraint from reg_clk \(minimum_period\): [0-9.]+ ns against [0-9.]+ ns, within the 20 ns period$$' \
	  $(COMPARE_TEST_DIR)/period.log
	! $(call compare_run,period) COMPARE_PERIODS="reg_clk=14.0" > /dev/null 2>&1
	grep -E '^ +reg_clk rise_constraint from reg_clk \(minimum_period\): [0-9.]+ ns, over the 14 ns period$$' $(COMPARE_TEST_DIR)/period.log
	! $(call compare_run,period) > /dev/null 2>&1
	$(call compare_copy,lef,$(FLOW_TOP).lef)
	sed -f tests/cases/views_lef_bad.sed $(VIEW_DIR)/$(FLOW_TOP).lef > $(COMPARE_TEST_DIR)/lef/$(FLOW_TOP).lef
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP).lef $(COMPARE_TEST_DIR)/lef/$(FLOW_TOP).lef
	! $(call compare_run,lef) > /dev/null 2>&1
	grep -E '^FAIL $(FLOW_TOP)\.lef: 1 line differs' $(COMPARE_TEST_DIR)/lef.log
	grep -E '^ +views: +LAYER Metal4 ;$$' $(COMPARE_TEST_DIR)/lef.log
	test -n '$(VIEW_STAMP)' && head -1 $(VIEW_DIR)/$(FLOW_TOP).lef | grep -q -E '$(VIEW_STAMP)'
	$(call compare_copy,stamp,$(FLOW_TOP).lef)
	sed '1s/$$/ rebuilt/' $(VIEW_DIR)/$(FLOW_TOP).lef > $(COMPARE_TEST_DIR)/stamp/$(FLOW_TOP).lef
	$(call compare_run,stamp) > /dev/null
	grep -E "^ok   $(FLOW_TOP)\.lef: equal byte for byte after the writer's version lines, " $(COMPARE_TEST_DIR)/stamp.log
	! $(call compare_run,stamp) VIEW_STAMP= > /dev/null 2>&1
	grep -E '^FAIL $(FLOW_TOP)\.lef: 1 line differs, first at line 1$$' $(COMPARE_TEST_DIR)/stamp.log
	@echo "the view comparison passed the views against themselves and a table point moved within the margin, and failed on one moved beyond it, on a clock's minimum period over its stated period or moved beyond the margin where none is stated, on a LEF pin on another layer and on a LEF version line where none is left out"
