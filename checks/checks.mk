# rc correlation
# The check reads the DEF that each stage writes beside its database, since
# the extraction runs in openroad. It passes only on its last line and exit 0.
RC_DIR ?= $(BUILD)/rc
RC_ODB ?= $(firstword $(wildcard $(FLOW_BUILD)/6_final.odb) $(FLOW_BUILD)/5_route.odb)
RC_DEF ?= $(RC_ODB:.odb=.def)
RC_SLOW_TCL = $$(echo 'source $(FLOW_KIT); puts $$::kit_rc_corner_tcl($$::kit_corner(slow))' | tclsh)

define rc_inputs
@test -f $(RC_DEF) || { echo "rc correlation: FAILED ($(RC_DEF) is missing)"; exit 1; }
@test ! $(RC_ODB) -nt $(RC_DEF) || { echo "rc correlation: FAILED ($(RC_DEF) is older than $(RC_ODB))"; exit 1; }
endef

.PHONY: check-rc check-rc-selftest

check-rc: $(FLOW_KIT)
	$(rc_inputs)
	@mkdir -p $(RC_DIR)
	@status=0; $(FLOW_ENV) RC_DEF=$(RC_DEF) RC_DIR=$(RC_DIR) $(OPENROAD) -no_init -exit \
	  checks/rc_correlation.tcl > $(RC_DIR)/rc_correlation.log 2>&1 || status=$$?; \
	  if grep -q '^design ' $(RC_DIR)/rc_correlation.log; then sed -n '/^design /,$$p' $(RC_DIR)/rc_correlation.log; \
	  else tail -20 $(RC_DIR)/rc_correlation.log; fi; \
	  test $$status -eq 0 && test "$$(tail -1 $(RC_DIR)/rc_correlation.log)" = "rc correlation: passed"

# The slow corner's values with one layer's capacitance and another's
# resistance far off must fail both the capacitance and the delay limits.
check-rc-selftest: $(FLOW_KIT)
	$(rc_inputs)
	@mkdir -p $(RC_DIR)/selftest
	sed -f tests/cases/rc_correlation_bad.sed $(RC_SLOW_TCL) > $(RC_DIR)/selftest/rc_bad.tcl
	! cmp -s $(RC_SLOW_TCL) $(RC_DIR)/selftest/rc_bad.tcl
	! $(FLOW_ENV) RC_DEF=$(RC_DEF) RC_DIR=$(RC_DIR)/selftest RC_FLOW_TCL=$(RC_DIR)/selftest/rc_bad.tcl \
	  $(OPENROAD) -no_init -exit checks/rc_correlation.tcl > $(RC_DIR)/selftest/rc_correlation.log 2>&1
	tail -1 $(RC_DIR)/selftest/rc_correlation.log \
	  | grep -E '^rc correlation: FAILED \(.*Metal4 capacitance ratio .*paths beyond 5%\)$$'
	@echo "rc correlation failed on its bad input"
