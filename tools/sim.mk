# simulator
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(POPPY) sim --seed 1 --threads $(SIM_THREADS) --timescale 1ns/1ps

# checks
SIM_CHECK_DIR ?= $(BUILD)/v2
SIM_CHECK_TIMEOUT ?= 900
SCAN_DESIGN ?= $(BUILD)/pse/3_place.def
RESET_FILES ?= rtl/files.f
RESET_NETLIST ?= $(SYNTH_NETLIST)

SCAN_DIR = $(SIM_CHECK_DIR)/scan_shift
SCAN_NETLIST = $(if $(filter %.def,$(SCAN_DESIGN)),$(SCAN_DIR)/netlist.v,$(SCAN_DESIGN))
RESET_DIR = $(SIM_CHECK_DIR)/reset_x

.PHONY: check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-rtl check-reset-x-synth \
  check-reset-x-selftest

# A run passes on its exit code and its last line, so a crash, a hang or a missing tool fails.
define scan_shift_run
@mkdir -p $(2)
@status=0; KIT_TCL=$(KIT) SCAN_DESIGN=$(1) SCAN_DIR=$(2) SIM_RUN="$(SIM_RUN) --top scan_shift_tb -f" \
  timeout $(SIM_CHECK_TIMEOUT) $(OPENROAD) -no_init -exit checks/scan_shift.tcl > $(2)/check.log 2>&1 || status=$$?; \
  grep -E 'scan (chain|shift)' $(2)/check.log || tail -20 $(2)/check.log; \
  tail -1 $(2)/check.log | grep -q '^scan shift: passed' || status=1; \
  exit $$status
endef

define reset_x_run
@mkdir -p $(2)
@status=0; KIT_TCL=$(KIT) RESET_DESIGN=$(1) RESET_DIR=$(2) SIM_RUN="$(SIM_RUN) --top reset_x_tb -f" \
  timeout $(SIM_CHECK_TIMEOUT) tclsh checks/reset_x.tcl > $(2)/check.log 2>&1 || status=$$?; \
  cat $(2)/check.log; \
  tail -1 $(2)/check.log | grep -q '^reset check: passed' || status=1; \
  exit $$status
endef

# scan shift through every chain of the stitched netlist
check-scan-shift: $(SCAN_DESIGN) $(KIT)
	$(call scan_shift_run,$(SCAN_DESIGN),$(SCAN_DIR))

# One bad netlist has a chain cut, the other clock gates that scan enable leaves shut.
check-scan-shift-selftest: check-scan-shift
	@mkdir -p $(SIM_CHECK_DIR)/scan_shift_bad $(SIM_CHECK_DIR)/scan_shift_gates_bad
	sed -f tests/cases/scan_shift_bad.sed $(SCAN_NETLIST) > $(SIM_CHECK_DIR)/scan_shift_bad/bad.v
	! cmp -s $(SCAN_NETLIST) $(SIM_CHECK_DIR)/scan_shift_bad/bad.v
	! $(MAKE) --no-print-directory check-scan-shift SCAN_DESIGN=$(SIM_CHECK_DIR)/scan_shift_bad/bad.v \
	  SCAN_DIR=$(SIM_CHECK_DIR)/scan_shift_bad
	grep -E '^scan shift: FAIL chain [0-7] stops after [0-9]+ flops' $(SIM_CHECK_DIR)/scan_shift_bad/check.log
	sed -f tests/cases/scan_shift_gates_bad.sed $(SCAN_NETLIST) > $(SIM_CHECK_DIR)/scan_shift_gates_bad/bad.v
	! cmp -s $(SCAN_NETLIST) $(SIM_CHECK_DIR)/scan_shift_gates_bad/bad.v
	! $(MAKE) --no-print-directory check-scan-shift SCAN_DESIGN=$(SIM_CHECK_DIR)/scan_shift_gates_bad/bad.v \
	  SCAN_DIR=$(SIM_CHECK_DIR)/scan_shift_gates_bad
	grep -m1 -E '^scan shift fault .* chain [0-7]: scan_out is' $(SIM_CHECK_DIR)/scan_shift_gates_bad/check.log
	@echo "the scan shift check failed on both bad netlists"

# four-state reset of the RTL and of the synthesized netlist
check-reset-x: check-reset-x-rtl check-reset-x-synth

check-reset-x-rtl: $(KIT)
	$(call reset_x_run,$(RESET_FILES),$(RESET_DIR)/rtl)

check-reset-x-synth: $(RESET_NETLIST) $(KIT)
	$(call reset_x_run,$(RESET_NETLIST),$(RESET_DIR)/synth)

# The bad RTL drops the reset of the register behind pix_ready.
check-reset-x-selftest: $(KIT)
	@mkdir -p $(RESET_DIR)/bad
	sed -f tests/cases/reset_x_bad.sed rtl/pse_ingress.sv > $(RESET_DIR)/bad/pse_ingress.sv
	! cmp -s rtl/pse_ingress.sv $(RESET_DIR)/bad/pse_ingress.sv
	sed 's|^rtl/pse_ingress.sv$$|$(RESET_DIR)/bad/pse_ingress.sv|' $(RESET_FILES) > $(RESET_DIR)/bad/files.f
	! cmp -s $(RESET_FILES) $(RESET_DIR)/bad/files.f
	! $(MAKE) --no-print-directory check-reset-x-rtl RESET_FILES=$(RESET_DIR)/bad/files.f RESET_DIR=$(RESET_DIR)/bad
	grep -m1 -E '^reset check fault .*pix_ready x' $(RESET_DIR)/bad/rtl/check.log
	@echo "the reset check failed on the bad RTL"

# testbench of the own runs at several core periods, built through the
# simulator's Verilator interface, as the sign-off command builds it in Verilator
BENCH_BUILD = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(SIM_THREADS)
