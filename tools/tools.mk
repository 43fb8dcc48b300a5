# tools and threads

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR_RUN ?= laypnr -exit
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# The router starts every view that it writes with a line that names its own
# version, which a comparison of two releases' views leaves out.
VIEW_STAMP ?= ^\# generated-by: laypnr [0-9]

# sources named by the file list, with the contents of its include folders
SYNTH_SOURCES = $(shell test -f $(SYNTH_FILES) && \
	sed -e 's@//.*@@' -e 's@\#.*@@' $(SYNTH_FILES) | tr -s ' \t' '\n' | \
	awk '/^\+incdir\+/ { n = split(substr($$0, 9), d, "+"); for (i = 1; i <= n; i++) if (d[i] != "") print d[i] "/*"; next } /^[^-+]/')

# one folder for each number of relaxation stages
.NOTINTERMEDIATE: $(SYNTH_BASE)_r%/inputs.md5 $(SYNTH_BASE)_r%/1_synth.v $(SYNTH_BASE)_r%/counts.txt
$(SYNTH_BASE)_r%/inputs.md5: $(KIT) FORCE
	@test -f $(SYNTH_FILES) || { echo "synthesis: $(SYNTH_FILES) is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_FILES) $(wildcard $(SYNTH_SOURCES)) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(KIT_DIR)/*.tcl; \
	   echo "relax_stages $*"; echo "core period $(SYNTH_PERIOD)"; $(GATESYN) --version; } > $@.new
	@$(call replace_if_changed,$@)

$(SYNTH_BASE)_r%/1_synth.v: $(SYNTH_BASE)_r%/inputs.md5
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth.tcl kit=$(KIT) files=$(SYNTH_FILES) sdc=$(SYNTH_SDC) out=$(@D) \
	  relax=$* period=$(SYNTH_PERIOD) threads=$(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR|Note: \[FLOW-040\])' $(@D)/synth.log || true
	@cat $(@D)/counts.txt

$(SYNTH_BASE)_r%/counts.txt: $(SYNTH_BASE)_r%/1_synth.v ;

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with inputs in in/.
define EQCHECK_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/1_synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'pse_top'
verilog_design2_top: 'pse_top'
liberty_files: [LIBERTY]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(EQCHECK_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQCHECK_JOB

EQCHECK_DIR = $(SYNTH_DIR)/eqcheck

$(EQCHECK_DIR)/inputs.md5: $(SYNTH_DIR)/1_synth.v FORCE
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_DIR)/1_synth.v $(SYNTH_DIR)/inputs.md5 tools/tools.mk; $(EQCHECK) --version; } > $@.new
	@$(call replace_if_changed,$@)

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.md5
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $@
	mkdir -p $(@D)/in
	libs=$$(echo 'source $(KIT); puts $$::kit_libs(slow)' | tclsh); \
	echo "$$EQCHECK_JOB" | sed "s|LIBERTY|$$(printf "'%s', " $$libs | sed 's/, $$//')|" > $(@D)/job.yaml
	cp $(SYNTH_DIR)/reference/ref.v $(SYNTH_DIR)/reference/ref.v.boxes $(SYNTH_DIR)/1_synth.v $(@D)/in/
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -E 'Verdict' $(@D)/eqcheck.out
	touch $@

.PHONY: eqcheck-synth
eqcheck-synth: $(EQCHECK_DIR)/passed

# equivalence of the placed netlist, scan flops and chains included, with the RTL
# Scan outputs are driven by the chains in the layout and tied low in the RTL, so both sides lose them, and scan_en is held at 0.
EQPLACE_DIR = $(BUILD)/pse/eqcheck_place
EQPLACE_ODB = $(BUILD)/pse/3_place.odb

$(EQPLACE_DIR)/inputs.md5: $(EQPLACE_ODB) $(SYNTH_NETLIST) tools/eq_netlist.tcl FORCE
	@mkdir -p $(@D)
	@{ md5sum $(EQPLACE_ODB) $(SYNTH_NETLIST) $(SYNTH_FILES) $(wildcard $(SYNTH_SOURCES)) tools/eq_netlist.tcl tools/tools.mk; $(EQCHECK) --version; } > $@.new
	@$(call replace_if_changed,$@)

$(EQPLACE_DIR)/passed: $(EQPLACE_DIR)/inputs.md5
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $@
	mkdir -p $(@D)/in
	KIT_TCL=$(KIT) EQ_ODB=$(EQPLACE_ODB) EQ_NETLIST=$(@D)/in/3_place.v $(PNR_RUN) tools/eq_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	libs=$$(echo 'source $(KIT); puts $$::kit_libs(slow)' | tclsh); \
	$(GATESYN) ref --top pse_top $$(printf -- '--lib %s ' $$libs) --remove-port scan_out \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(SYNTH_SOURCES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }; \
	echo "$$EQCHECK_JOB" | sed -e "s|LIBERTY|$$(printf "'%s', " $$libs | sed 's/, $$//')|" -e "s|in/1_synth.v|in/3_place.v|" > $(@D)/job.yaml
	cp -r $(SYNTH_BASE)_r$(DESIGN_RELAX_STAGES)/stages $(@D)/in/stages
	cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -E 'Verdict' $(@D)/eqcheck.out
	touch $@

.PHONY: eqcheck-place
eqcheck-place: $(EQPLACE_DIR)/passed
include tools/sim.mk

# tool-neutral names for the equivalence checks
.PHONY: check-equivalence-synth check-equivalence-place check-equivalence-final
check-equivalence-synth: eqcheck-synth
check-equivalence-place: eqcheck-place
check-equivalence-final: eqcheck-final

# equivalence of the final netlist with the synthesized one
# Both sides are netlists of the kit's cells, so the golden is read as cells.
# The synthesized netlist loses the scan outputs that its RTL ties low, as the
# final one does, and the stages of synthesis serve as hints.
EQFINAL_DIR = $(BUILD)/pse/eqcheck_final
EQFINAL_ODB = $(BUILD)/pse/6_final.odb

$(EQFINAL_DIR)/inputs.md5: $(EQFINAL_ODB) $(SYNTH_NETLIST) tools/eq_netlist.tcl FORCE
	@mkdir -p $(@D)
	@{ md5sum $(EQFINAL_ODB) $(SYNTH_NETLIST) tools/eq_netlist.tcl tools/tools.mk; $(EQCHECK) --version; } > $@.new
	@$(call replace_if_changed,$@)

$(EQFINAL_DIR)/passed: $(EQFINAL_DIR)/inputs.md5
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $@
	mkdir -p $(@D)/in
	KIT_TCL=$(KIT) EQ_ODB=$(EQFINAL_ODB) EQ_NETLIST=$(@D)/in/final.v $(PNR_RUN) tools/eq_netlist.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	KIT_TCL=$(KIT) EQ_VERILOG=$(SYNTH_NETLIST) EQ_TOP=pse_top EQ_NETLIST=$(@D)/in/synth.v $(PNR_RUN) tools/eq_netlist.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	libs=$$(echo 'source $(KIT); puts $$::kit_libs(slow)' | tclsh); \
	echo "$$EQCHECK_JOB" | sed -e "s|LIBERTY|$$(printf "'%s', " $$libs | sed 's/, $$//')|" -e "s|in/ref.v'|in/synth.v'|" \
	  -e "s|in/1_synth.v|in/final.v|" -e "s|^coarse_cells: true|coarse_cells: false|" > $(@D)/job.yaml
	cp $(SYNTH_BASE)_r$(DESIGN_RELAX_STAGES)/reference/ref.v.boxes $(@D)/in/
	cp -r $(SYNTH_BASE)_r$(DESIGN_RELAX_STAGES)/stages $(@D)/in/stages
	cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@grep -E 'Verdict' $(@D)/eqcheck.out
	touch $@

.PHONY: eqcheck-final
eqcheck-final: $(EQFINAL_DIR)/passed

