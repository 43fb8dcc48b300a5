FLOW_BLOCK ?= pse
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_KIT ?= build/kit/kit.tcl
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_SDC ?= constraints/pse_func.sdc
OPENROAD ?= openroad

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

.PHONY: FORCE floorplan place check-place check-sram-reset check-selftest
FORCE:

# floorplan
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SETUP) flow/$(FLOW_BLOCK)/floorplan.tcl \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/power_grid.tcl

$(FLOW_BUILD)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	$(call flow_run,flow/lib/floorplan.tcl,,$(FLOW_BUILD)/2_floorplan.log)
	@grep -E '^(outline|starting point|west strip|middle column|east column|scan swap)' $(FLOW_BUILD)/2_floorplan.log

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_BUILD)/2_floorplan.odb ;

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# placement
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SDC) /opt/signoff/sdc.tcl $(FLOW_SETUP) \
  flow/lib/place.tcl flow/lib/scan.tcl

$(FLOW_BUILD)/3_place.md5: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.md5
	$(call flow_run,flow/lib/place.tcl,,$(FLOW_BUILD)/3_place.log)
	@grep -E '^scan ' $(FLOW_BUILD)/3_place.log

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb ;

$(FLOW_BUILD)/reports/3_place.log: $(FLOW_BUILD)/3_place.odb flow/lib/report.tcl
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
define check_run
@mkdir -p $(CHECK_DIR)
@status=0; $(FLOW_ENV) $(2) $(OPENROAD) -no_init -exit $(1) > $(3) 2>&1 || status=$$?; \
  grep -E '^(ok|FAIL|placement targets|SRAM input reset)' $(3) || true; \
  grep -q -E '^(placement targets|SRAM input reset):' $(3) || { tail -20 $(3); status=1; }; \
  exit $$status
endef

check-place: $(FLOW_BUILD)/3_place.def $(FLOW_NETLIST)
	$(call check_run,checks/place_targets.tcl,PLACE_DEF=$<,$(CHECK_DIR)/place_targets.log)

check-sram-reset: $(FLOW_BUILD)/3_place.def
	$(call check_run,checks/sram_reset.tcl,SRAM_DESIGN=$<,$(CHECK_DIR)/sram_reset.log)

# Each check must fail on its bad input, with the fault that the input holds.
check-selftest: $(FLOW_BUILD)/3_place.def $(FLOW_NETLIST)
	@mkdir -p $(CHECK_DIR)
	sed -f tests/cases/place_targets_bad.sed $< > $(CHECK_DIR)/place_targets_bad.def
	! $(FLOW_ENV) PLACE_DEF=$(CHECK_DIR)/place_targets_bad.def $(OPENROAD) -no_init -exit \
	  checks/place_targets.tcl > $(CHECK_DIR)/place_targets_bad.log 2>&1
	grep -E '^FAIL macro .*u_coef_hi.* is in R90' $(CHECK_DIR)/place_targets_bad.log
	! $(FLOW_ENV) SRAM_DESIGN=tests/cases/sram_reset_bad.v SRAM_TOP=sram_reset_bad $(OPENROAD) -no_init -exit \
	  checks/sram_reset.tcl > $(CHECK_DIR)/sram_reset_bad.log 2>&1
	grep -E '^FAIL u_sram/A_MEN comes from u_enable' $(CHECK_DIR)/sram_reset_bad.log
	@echo "both checks failed on their bad inputs"
