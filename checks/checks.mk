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

.PHONY: check-rc check-rc-selftest check-rc-layer-selftest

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

# Counting only nets over 400 um leaves Metal2 with none, which must fail.
check-rc-layer-selftest: $(FLOW_KIT)
	$(rc_inputs)
	@mkdir -p $(RC_DIR)/layer_selftest
	! $(FLOW_ENV) RC_DEF=$(RC_DEF) RC_DIR=$(RC_DIR)/layer_selftest env $$(cat tests/cases/rc_correlation_layer_bad.env) \
	  $(OPENROAD) -no_init -exit checks/rc_correlation.tcl > $(RC_DIR)/layer_selftest/rc_correlation.log 2>&1
	tail -1 $(RC_DIR)/layer_selftest/rc_correlation.log \
	  | grep -E '^rc correlation: FAILED \(Metal2 has no net over 400 um to judge(; .*)?\)$$'
	@echo "rc correlation failed on a signal layer without nets"

# slack loss of each stage against the flow's guard band
# A stage that is missing from the record, or has no verdict, fails as a miss does.
STAGES_CSV = $(FLOW_BUILD)/reports/stages.csv
STAGE_NAMES = placement clock_tree global_route detailed_route recovery eco

.PHONY: check-stages
check-stages:
	@test -s $(STAGES_CSV) || { echo "no stage record $(STAGES_CSV)"; exit 1; }
	@awk -F, -v stages="$(STAGE_NAMES)" ' \
	  NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  { verdict[$$1] = $$column["verdict"]; loss[$$1] = $$column["loss_ns"]; band[$$1] = $$column["guard_band_ns"] } \
	  END { n = split(stages, name, " "); bad = 0; \
	    for (i = 1; i <= n; i++) { s = name[i]; \
	      if (!(s in verdict)) { print "MISS  " s ": not recorded"; bad++; continue } \
	      printf "%-5s %s: loss %s ns, guard band %s ns\n", (verdict[s] == "PASS" ? "ok" : "MISS"), s, loss[s], band[s]; \
	      if (verdict[s] != "PASS") bad++ } \
	    print (bad ? "stage guard bands: " bad " missed" : "stage guard bands: all met"); exit (bad > 0) }' $(STAGES_CSV)

# must fail on a record with one stage over its band
.PHONY: check-stages-selftest
check-stages-selftest:
	@mkdir -p $(FLOW_BUILD)/checks
	@printf 'stage,wns_ns,loss_ns,guard_band_ns,verdict\nplacement,0.1,0.1,0.5,PASS\nclock_tree,0.1,0.1,0.3,PASS\nglobal_route,-1.0,1.1,0.6,MISS\ndetailed_route,0,0,0.2,PASS\neco,0,0,0.1,PASS\n' > $(FLOW_BUILD)/checks/stages_bad.csv
	! $(MAKE) --no-print-directory check-stages STAGES_CSV=$(FLOW_BUILD)/checks/stages_bad.csv
	@echo "the stage check failed on its bad record"

# hand-off views against the netlist, the floorplan and the routed block
# The check reads the views as they stand and builds none, so a missing view
# fails it. It passes only on its exit code and its last line.
VIEW_CHECK_DIR = $(FLOW_BUILD)/checks/views
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/selftest/views

define view_check
@mkdir -p $(1)
@status=0; $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CHECK_DIR=$(1) VIEW_SPARES_USED=$(SPARES_USED) $(OPENROAD) -no_init -exit checks/views.tcl > $(1)/views.log 2>&1 \
  || status=$$?; \
  grep -E '^(ok|FAIL|       |views check:)' $(1)/views.log || tail -20 $(1)/views.log; \
  test $$status -eq 0 && tail -1 $(1)/views.log | grep -q -E '^views check: [0-9]+ passed, 0 failed$$'
endef

.PHONY: check-views check-views-selftest
check-views:
	$(call view_check,$(VIEW_CHECK_DIR))

# A copy of the views with one pin of the LEF on the wrong layer, the setup
# and hold of one pixel input swapped in the slow Liberty, in the 140 MHz
# constraints one scan input at the slower grade's quarter period and one
# pixel budget cut, and a spare list with a row for a cell that the netlist
# lacks must fail on each. The spare list is written afresh from the final
# database under a used list of two west_00 cells, and its bad copy also has
# the listed NAND gate marked free and an unlisted NOR gate marked in use.
VIEW_MARKED_DIR = $(VIEW_CHECK_DIR)/selftest/marked
VIEW_USED_CASE = tests/cases/views_spares_used.tsv

check-views-selftest:
	rm -rf $(VIEW_BAD_DIR) $(VIEW_MARKED_DIR) && mkdir -p $(VIEW_BAD_DIR) $(VIEW_MARKED_DIR)
	ln -s $(abspath $(FLOW_BUILD)/6_final.odb) $(VIEW_MARKED_DIR)/
	$(FLOW_ENV) BUILD_DIR=$(VIEW_MARKED_DIR) VIEW_STEP=spares VIEW_SPARES_USED=$(VIEW_USED_CASE) $(PNR_RUN) flow/lib/views.tcl \
	  > $(VIEW_MARKED_DIR)/views_spares.log 2>&1 || { tail -20 $(VIEW_MARKED_DIR)/views_spares.log; exit 1; }
	grep -E '^spare list: [0-9]+ spare cells, 2 in use$$' $(VIEW_MARKED_DIR)/views_spares.log
	grep -P '^spare_west_00_nand2_0\tsg13g2_nand2_1\t.*\tcoef_refused set term$$' $(VIEW_MARKED_DIR)/views/$(FLOW_TOP)_spares.tsv
	grep -P '^spare_west_00_nor2_0\tsg13g2_nor2_1\t.*\tfree$$' $(VIEW_MARKED_DIR)/views/$(FLOW_TOP)_spares.tsv
	ln -s $(abspath $(filter-out %.lef %_slow.lib %_func_140.sdc %_spares.tsv,$(VIEW_FILES))) $(VIEW_BAD_DIR)/
	sed -f tests/cases/views_lef_bad.sed $(VIEW_DIR)/$(FLOW_TOP).lef > $(VIEW_BAD_DIR)/$(FLOW_TOP).lef
	sed -f tests/cases/views_lib_bad.sed $(VIEW_DIR)/$(FLOW_TOP)_slow.lib > $(VIEW_BAD_DIR)/$(FLOW_TOP)_slow.lib
	sed -f tests/cases/views_sdc_bad.sed $(VIEW_DIR)/$(FLOW_TOP)_func_140.sdc > $(VIEW_BAD_DIR)/$(FLOW_TOP)_func_140.sdc
	sed -f tests/cases/views_spares_bad.sed $(VIEW_MARKED_DIR)/views/$(FLOW_TOP)_spares.tsv > $(VIEW_BAD_DIR)/$(FLOW_TOP)_spares.tsv
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP).lef $(VIEW_BAD_DIR)/$(FLOW_TOP).lef
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(VIEW_BAD_DIR)/$(FLOW_TOP)_slow.lib
	! cmp -s $(VIEW_DIR)/$(FLOW_TOP)_func_140.sdc $(VIEW_BAD_DIR)/$(FLOW_TOP)_func_140.sdc
	! cmp -s $(VIEW_MARKED_DIR)/views/$(FLOW_TOP)_spares.tsv $(VIEW_BAD_DIR)/$(FLOW_TOP)_spares.tsv
	! $(MAKE) --no-print-directory check-views VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/selftest \
	  VIEW_DIR=$(VIEW_BAD_DIR) VIEW_CORNERS=slow SPARES_USED=$(VIEW_USED_CASE) > $(VIEW_CHECK_DIR)/selftest.log 2>&1
	grep -E '^FAIL LEF pin places: 1 off' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ +pix_r\[0\] at .* on Metal4, the floorplan gives the west edge on Metal3$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^FAIL slow setup: .*, 2 apart$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^FAIL slow hold: .*, 2 apart$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ +pix_r\[0\] rise: Liberty -?[0-9.]+ ps, timer -?[0-9.]+ ps$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^FAIL func_140 constraints: .*, 1 wrong$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ +input scan_in\[3\] max: 2\.1275 ns on core_clk, not 1\.7850 ns on core_clk$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ok   func constraints: ' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^FAIL port budgets of func and func_140: .*, 1 apart$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ +input pix_valid max: 3\.4000 ns on core_clk in func, 2\.8500 ns on core_clk in func_140$$' \
	  $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^FAIL spare list: [0-9]+ rows? for [0-9]+ spare cells of the netlist, 3 wrong$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E '^ +spare_west_99_inv_0 is not a spare cell of the netlist$$' $(VIEW_CHECK_DIR)/selftest.log
	grep -E "^ +spare_west_00_nand2_0 is marked 'free', the used list gives 'coef_refused set term'$$" $(VIEW_CHECK_DIR)/selftest.log
	grep -E "^ +spare_west_00_nor2_0 is marked 'coef_refused clear term', but the used list does not name it$$" \
	  $(VIEW_CHECK_DIR)/selftest.log
	tail -1 $(VIEW_CHECK_DIR)/selftest/views.log | grep -E '^views check: [0-9]+ passed, [1-9][0-9]* failed$$'
	@echo "the views check failed on its bad views"

# pins of the LEF view against release 1.1's
# Names, directions, order and shapes must stay; the antenna figures follow the routing.
PINS_REFERENCE = runs/release_1_1_pins.txt

.PHONY: check-pins check-pins-selftest
check-pins: $(VIEW_DIR)/$(FLOW_TOP).lef
	awk -f checks/lef_pins.awk $< | diff - <(grep -v '^#' $(PINS_REFERENCE))
	@echo "pins check: $$(grep -c '^  PIN ' $(PINS_REFERENCE)) pins as in $(PINS_REFERENCE)"

# Two pins swapped in the reference must fail.
check-pins-selftest: $(VIEW_DIR)/$(FLOW_TOP).lef
	@mkdir -p $(CHECK_DIR)
	sed -e 's/^  PIN res_valid$$/  PIN res_ready/; t; s/^  PIN res_ready$$/  PIN res_valid/' $(PINS_REFERENCE) > $(CHECK_DIR)/pins_bad.txt
	! $(MAKE) --no-print-directory check-pins PINS_REFERENCE=$(CHECK_DIR)/pins_bad.txt > $(CHECK_DIR)/pins_bad.log 2>&1
	grep -E '^< +PIN res_(valid|ready)$$' $(CHECK_DIR)/pins_bad.log
	@echo "the pins check failed on a reference with two pins swapped"

# read capture of the hand-written block's SRAM
# Its 64x64 SRAM stands in for the 512x64 ones, with one capture register
# behind a buffer. The bad copy cuts that buffer off the read data, which must
# fail once, whatever the number of corners. make check-clock-cells-selftest
# runs this one first.
CLOCK_CAPTURE_DIR = $(CHECK_DIR)/clock_capture_selftest
CLOCK_CAPTURE_RUN = $(CLOCK_CELLS_RUN) CLOCK_CAPTURE_MACROS=RM_IHPSG13_1P_64x64_c2_bm_bist
CLOCK_CAPTURE_LINE = u_sram leads its 1 capture register by [0-9.]+ ns \(mean [0-9.]+ ns\), clock path below \
  clock_trunk_0 [0-9.]+ ns to the SRAM and [0-9.]+ ns to the earliest register, derate cost [0-9.]+ ns, worth -?[0-9.]+ ns

.PHONY: check-clock-capture-selftest
check-clock-cells-selftest: check-clock-capture-selftest
check-clock-capture-selftest: $(FLOW_KIT) checks/clock_tree.tcl $(CLOCK_CELLS_CASE).v $(CLOCK_CELLS_CASE).sdc \
  $(CLOCK_CELLS_CASE)_bad.sed
	rm -rf $(CLOCK_CAPTURE_DIR) && mkdir -p $(CLOCK_CAPTURE_DIR)
	$(CLOCK_CAPTURE_RUN) CLOCK_NETLIST=$(CLOCK_CELLS_CASE).v CLOCK_REPORT=$(CLOCK_CAPTURE_DIR)/good \
	  $(CLOCK_CHECK) > $(CLOCK_CAPTURE_DIR)/good.log 2>&1 || { tail -20 $(CLOCK_CAPTURE_DIR)/good.log; exit 1; }
	grep -E '^clock tree: every cell on the kit clock list or a clock gate; insertion within' $(CLOCK_CAPTURE_DIR)/good.log
	grep -E '^core_clk (slow|typ|fast): $(CLOCK_CAPTURE_LINE)$$' $(CLOCK_CAPTURE_DIR)/good.log
	test $$(grep -c -E '^core_clk (slow|typ|fast): $(CLOCK_CAPTURE_LINE)$$' $(CLOCK_CAPTURE_DIR)/good.log) -eq 3
	grep -P '^core_clk\tslow\tu_sram\t1(\t[0-9.]+){4}\tr_read\$$_DFF_P_\tclock_trunk_0(\t[0-9.]+){3}\t-?[0-9.]+$$' \
	  $(CLOCK_CAPTURE_DIR)/good_captures.tsv
	sed -f $(CLOCK_CELLS_CASE)_bad.sed $(CLOCK_CELLS_CASE).v > $(CLOCK_CAPTURE_DIR)/clock_cells_bad.v
	! $(CLOCK_CAPTURE_RUN) CLOCK_NETLIST=$(CLOCK_CAPTURE_DIR)/clock_cells_bad.v CLOCK_REPORT=$(CLOCK_CAPTURE_DIR)/bad \
	  $(CLOCK_CHECK) > $(CLOCK_CAPTURE_DIR)/bad.log 2>&1
	grep -E '^FAIL core_clk: u_sram drives no capture register, so its lead can.t be reported$$' $(CLOCK_CAPTURE_DIR)/bad.log
	test $$(grep -c 'u_sram drives no capture register' $(CLOCK_CAPTURE_DIR)/bad.log) -eq 1
	! grep -E ': u_sram leads ' $(CLOCK_CAPTURE_DIR)/bad.log
	@echo "the clock tree check gave the SRAM's lead on its capture register and failed the copy without one"

# meet, access, resets and the ingress order tests at four core periods
# 9.97 ns stands for 10 ns, which is half of reg_clk and never lets the phase
# drift. Each seed starts reg_clk at its own fraction of a core period.
BENCH_PERIODS ?= 6.5 7.14 8.51 9.97
BENCH_PERIOD_TESTS ?= meet access resets drain_stop,held_stop,padding_no_sof,held_abort,first_slot_ctrl,core_reset_fall
BENCH_PERIOD_SEEDS ?= 1 2 3 4
BENCH_PERIODS_DIR ?= $(SIM_CHECK_DIR)/bench_periods
BENCH_PERIODS_JOBS ?= 8
BENCH_PERIODS_PENDING ?= signoff/pending
BENCH_RTL_FILES ?= rtl/files.f
BENCH_TB_DIR ?= tb
BENCH_MODELS = $(addprefix $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 64x64_c2_bm_bist.v \
  512x64_c2_bm_bist.v) tb/sg13g2_slgcp_1.v

define bench_periods_build
@mkdir -p $(1)
$(BENCH_BUILD) --top-module pse_tb -Mdir $(1)/obj -o bench $(BENCH_MODELS) -f $(2) $(BENCH_TB_DIR)/pse_tb_pkg.sv $(BENCH_TB_DIR)/pse_tb.sv \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: bench-periods bench-periods-selftest

# A miss listed in signoff/pending stays open, except under make release.
bench-periods:
	$(call bench_periods_build,$(BENCH_PERIODS_DIR),$(BENCH_RTL_FILES))
	python3 checks/bench_periods.py --bench $(BENCH_PERIODS_DIR)/obj/bench --out $(BENCH_PERIODS_DIR)/runs \
	  --periods $(BENCH_PERIODS) --tests $(BENCH_PERIOD_TESTS) --seeds $(BENCH_PERIOD_SEEDS) \
	  --pending $(BENCH_PERIODS_PENDING) --jobs $(BENCH_PERIODS_JOBS) $(if $(BENCH_PERIODS_RELEASE),--release)

# crossing timing measured inside the RTL against the interface specification's table
CROSSING_DIR ?= $(SIM_CHECK_DIR)/crossing_timing
CROSSING_RTL_FILES ?= rtl/files.f

define crossing_timing_run
@mkdir -p $(1)
$(BENCH_BUILD) --top-module crossing_timing_tb -Mdir $(1)/obj -o bench $(BENCH_MODELS) -f $(2) tb/crossing_timing_tb.sv \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
python3 checks/crossing_timing.py --bench $(1)/obj/bench --spec doc/interface.rst --out $(1)/runs > $(1)/check.log 2>&1 \
  || { cat $(1)/check.log; exit 1; }
cat $(1)/check.log
endef

.PHONY: check-crossing-timing check-crossing-timing-selftest

check-crossing-timing:
	$(call crossing_timing_run,$(CROSSING_DIR),$(CROSSING_RTL_FILES))

# The bad RTL gives the answer toggle a fourth stage (the late copy of the
# testbench's crossing faults), which lengthens every transfer by a cycle.
check-crossing-timing-selftest:
	@mkdir -p $(CROSSING_DIR)/bad
	sed -f tests/cases/coef_busy_late_bad.sed rtl/pse_config_sync_reg.sv > $(CROSSING_DIR)/bad/pse_config_sync_reg.sv
	! cmp -s rtl/pse_config_sync_reg.sv $(CROSSING_DIR)/bad/pse_config_sync_reg.sv
	sed 's|^rtl/pse_config_sync_reg.sv$$|$(CROSSING_DIR)/bad/pse_config_sync_reg.sv|' $(CROSSING_RTL_FILES) \
	  > $(CROSSING_DIR)/bad/files.f
	! cmp -s $(CROSSING_RTL_FILES) $(CROSSING_DIR)/bad/files.f
	! $(MAKE) --no-print-directory check-crossing-timing CROSSING_DIR=$(CROSSING_DIR)/bad/run \
	  CROSSING_RTL_FILES=$(CROSSING_DIR)/bad/files.f > $(CROSSING_DIR)/bad/make.log 2>&1
	grep -E '^interval none +7-7! +7-8! +8-8! +8-8!' $(CROSSING_DIR)/bad/run/check.log
	grep -E '^crossing timing: FAIL, [0-9]+ figures differ' $(CROSSING_DIR)/bad/run/check.log
	@echo "the crossing timing check failed on the bad RTL"

# Copies of the RTL whose answer synchronizer has a stage fewer or more clear
# COEF_BUSY an edge early or late, which the meet run must fail on its durations.
bench-periods-selftest:
	@for fault in early late; do \
	  dir=$(BENCH_PERIODS_DIR)/bad_$$fault; mkdir -p $$dir; \
	  sed -f tests/cases/coef_busy_$${fault}_bad.sed rtl/pse_config_sync_reg.sv > $$dir/pse_config_sync_reg.sv; \
	  ! cmp -s rtl/pse_config_sync_reg.sv $$dir/pse_config_sync_reg.sv || exit 1; \
	  sed "s|^rtl/pse_config_sync_reg.sv$$|$$dir/pse_config_sync_reg.sv|" $(BENCH_RTL_FILES) > $$dir/files.f; \
	  ! cmp -s $(BENCH_RTL_FILES) $$dir/files.f || exit 1; \
	  ! $(MAKE) --no-print-directory bench-periods BENCH_PERIODS_DIR=$$dir/run BENCH_RTL_FILES=$$dir/files.f \
	    BENCH_PERIODS="7.14 8.51" BENCH_PERIOD_TESTS=meet BENCH_PERIOD_SEEDS="1 2" > $$dir/make.log 2>&1 || exit 1; \
	  grep -E '^bench periods: FAIL, 4 of 4 runs$$' $$dir/make.log || exit 1; \
	  grep -h -m1 -E 'COEF_BUSY reads [01] in a read [0-9]+ edges after the write, so it lasts (less than the shortest|more than the longest)' \
	    $$dir/run/runs/meet_*.log || exit 1; \
	done
	@echo "the four-period runs failed on both bad copies of the crossing"
	@dir=$(BENCH_PERIODS_DIR)/bad_late; \
	  printf '%s   open\n' periods:test=meet,period_ns=7.14,seed=1 periods:test=meet,period_ns=7.14,seed=2 \
	    periods:test=meet,period_ns=8.51,seed=1 periods:test=meet,period_ns=8.51,seed=2 > $$dir/pending; \
	  $(MAKE) --no-print-directory bench-periods BENCH_PERIODS_DIR=$$dir/open BENCH_RTL_FILES=$$dir/files.f \
	    BENCH_PERIODS="7.14 8.51" BENCH_PERIOD_TESTS=meet BENCH_PERIOD_SEEDS="1 2" BENCH_PERIODS_PENDING=$$dir/pending \
	    > $$dir/open.log 2>&1 || exit 1; \
	  grep -E '^bench periods: passed with 4 open of 4 runs$$' $$dir/open.log || exit 1; \
	  ! $(MAKE) --no-print-directory bench-periods BENCH_PERIODS_DIR=$$dir/open BENCH_RTL_FILES=$$dir/files.f \
	    BENCH_PERIODS="7.14 8.51" BENCH_PERIOD_TESTS=meet BENCH_PERIOD_SEEDS="1 2" BENCH_PERIODS_PENDING=$$dir/pending \
	    BENCH_PERIODS_RELEASE=1 > $$dir/release.log 2>&1 || exit 1; \
	  grep -E '^bench periods: FAIL, 4 of 4 runs$$' $$dir/release.log || exit 1; \
	  ! $(MAKE) --no-print-directory bench-periods BENCH_PERIODS_DIR=$(BENCH_PERIODS_DIR)/stale \
	    BENCH_PERIODS=7.14 BENCH_PERIOD_TESTS=meet BENCH_PERIOD_SEEDS=1 BENCH_PERIODS_PENDING=$$dir/pending \
	    > $$dir/stale.log 2>&1 || exit 1; \
	  grep -E '^FAIL periods:test=meet,period_ns=7.14,seed=1: listed as open, but the run passed' $$dir/stale.log || exit 1
	@echo "listed misses stay open outside a release, fail at one, and a listed run that passes fails"

# Each repair's tests must fail on the RTL of the release before it, which a
# copy rebuilds by taking the repairs off in turn: release 1.8's core reset
# view, then release 1.7's ingress order and first slot. Each run must end on
# a failed bench check, not on a time-out or a crash.
BENCH_RELEASE_DIR ?= $(SIM_CHECK_DIR)/bench_release
BENCH_RELEASE_1_8_PATCH ?= tests/cases/release_1_8_repair.patch
BENCH_RELEASE_1_8_TESTS ?= core_reset_fall
BENCH_RELEASE_1_7_TESTS ?= drain_stop held_stop padding_no_sof held_abort first_slot_ctrl meet

# copy folder, source folder, patch
define bench_release_copy
rm -rf $(1) && mkdir -p $(1)
cp -r $(2)/rtl $(1)/
patch -R -p1 -s -d $(1) < $(3)
! find $(1) -name '*.rej' -o -name '*.orig' | grep .
! diff -rq $(2)/rtl $(1)/rtl > /dev/null
sed 's|^rtl/|$(1)/rtl/|' $(BENCH_RTL_FILES) > $(1)/files.f
endef

# copy folder, tests, release
define bench_release_fail
$(call bench_periods_build,$(1),$(1)/files.f)
! python3 checks/bench_periods.py --bench $(1)/obj/bench --out $(1)/runs \
  --periods 7.14 --tests $(2) --seeds 1 --jobs $(BENCH_PERIODS_JOBS) --release \
  > $(1)/runs.log 2>&1
cat $(1)/runs.log
grep -q -E '^bench periods: FAIL, $(words $(2)) of $(words $(2)) runs$$' $(1)/runs.log
test $$(grep -c -E '^FAIL periods:test=[a-z_]+,period_ns=7.14,seed=1: BENCH FAIL \[' $(1)/runs.log) -eq $(words $(2))
@echo "every test of the repair failed on release $(3)'s RTL"
endef

.PHONY: bench-release
bench-release:
	rm -rf $(BENCH_RELEASE_DIR) && mkdir -p $(BENCH_RELEASE_DIR)
	$(call bench_release_copy,$(BENCH_RELEASE_DIR)/release_1_8,.,$(BENCH_RELEASE_1_8_PATCH))
	$(call bench_release_fail,$(BENCH_RELEASE_DIR)/release_1_8,$(BENCH_RELEASE_1_8_TESTS),1.8)
	$(call bench_release_copy,$(BENCH_RELEASE_DIR)/release_1_7,$(BENCH_RELEASE_DIR)/release_1_8,tests/cases/release_1_7_repair.patch)
	$(call bench_release_fail,$(BENCH_RELEASE_DIR)/release_1_7,$(BENCH_RELEASE_1_7_TESTS),1.7)

# layers of a changed GDS against its reference
# Each layer and datatype is named by the kit's layer properties. Only the
# layers of GDS_ALLOWED may differ, in every datatype, and never a base layer.
GDS_REFERENCE ?= $(FLOW_BUILD)/6_final.gds
GDS_CHANGED ?=
GDS_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3
GDS_LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS_LOG ?= $(CHECK_DIR)/gds_layers.log

.PHONY: check-gds-layers check-gds-layers-selftest
check-gds-layers:
	@test -n "$(GDS_CHANGED)" || { echo "GDS_CHANGED names no GDS file" >&2; exit 2; }
	@mkdir -p $(dir $(GDS_LAYERS_LOG))
	@status=0; $(PYTHON_EXE) checks/gds_layers.py $(GDS_REFERENCE) $(GDS_CHANGED) \
	  --layer-properties $(GDS_LAYER_PROPERTIES) --allow $(GDS_ALLOWED) > $(GDS_LAYERS_LOG) 2>&1 || status=$$?; \
	  cat $(GDS_LAYERS_LOG); \
	  test $$status -eq 0 && tail -1 $(GDS_LAYERS_LOG) | grep -q '^gds layers: passed'

# The reference against itself must pass with no layer differing. Copies with
# a 1 um square added at (2, 2) um must fail on Activ and on Metal4 and pass on
# Metal2, each naming its layer, and an allowed list with Cont must be refused.
GDS_CASE_DIR = $(CHECK_DIR)/gds_layers_selftest
GDS_CASE_CHECK = $(MAKE) --no-print-directory check-gds-layers

define gds_case
$(PYTHON_EXE) tests/cases/gds_extra_shape.py $(GDS_REFERENCE) $(GDS_CASE_DIR)/$(1).gds --layer $(2) --box 2,2,3,3 \
  > $(GDS_CASE_DIR)/$(1)_copy.log 2>&1 || { cat $(GDS_CASE_DIR)/$(1)_copy.log; exit 1; }
endef

check-gds-layers-selftest:
	rm -rf $(GDS_CASE_DIR) && mkdir -p $(GDS_CASE_DIR)
	$(GDS_CASE_CHECK) GDS_CHANGED=$(GDS_REFERENCE) GDS_LAYERS_LOG=$(GDS_CASE_DIR)/same.log > /dev/null
	grep -E '^gds layers: passed, no layer of [0-9]+ differs$$' $(GDS_CASE_DIR)/same.log
	$(call gds_case,activ,1/0)
	! $(GDS_CASE_CHECK) GDS_CHANGED=$(GDS_CASE_DIR)/activ.gds GDS_LAYERS_LOG=$(GDS_CASE_DIR)/activ.log > /dev/null
	grep -E '^Activ\.drawing 1/0: 1 shape, 1\.000 um2 added, 0\.000 um2 removed, base layer, not allowed$$' $(GDS_CASE_DIR)/activ.log
	grep -E '^gds layers: FAILED, 1 of [0-9]+ layers differ, 1 outside the allowed layers: Activ\.drawing 1/0$$' \
	  $(GDS_CASE_DIR)/activ.log
	$(call gds_case,metal4,50/0)
	! $(GDS_CASE_CHECK) GDS_CHANGED=$(GDS_CASE_DIR)/metal4.gds GDS_LAYERS_LOG=$(GDS_CASE_DIR)/metal4.log > /dev/null
	grep -E '^Metal4\.drawing 50/0: 1 shape, 1\.000 um2 added, 0\.000 um2 removed, not allowed$$' $(GDS_CASE_DIR)/metal4.log
	grep -E '^gds layers: FAILED, 1 of [0-9]+ layers differ, 1 outside the allowed layers: Metal4\.drawing 50/0$$' \
	  $(GDS_CASE_DIR)/metal4.log
	$(call gds_case,metal2,10/0)
	$(GDS_CASE_CHECK) GDS_CHANGED=$(GDS_CASE_DIR)/metal2.gds GDS_LAYERS_LOG=$(GDS_CASE_DIR)/metal2.log > /dev/null
	grep -E '^Metal2\.drawing 10/0: 1 shape, 1\.000 um2 added, 0\.000 um2 removed, allowed$$' $(GDS_CASE_DIR)/metal2.log
	grep -E '^gds layers: passed, 1 of [0-9]+ layers differ, all allowed ' $(GDS_CASE_DIR)/metal2.log
	! $(GDS_CASE_CHECK) GDS_CHANGED=$(GDS_REFERENCE) GDS_ALLOWED="Metal1 Cont" GDS_LAYERS_LOG=$(GDS_CASE_DIR)/cont.log > /dev/null
	grep -E '^gds layers: FAILED \(Cont is a base layer, which must stay as it is\)$$' $(GDS_CASE_DIR)/cont.log
	@echo "the GDS layer check passed the reference against itself and Metal2, and failed Activ, Metal4 and an allowed Cont"
