# hold cells and power by group of a layout
# Both read the files as they stand and build none, so a missing netlist,
# record or power table fails them. They pass only on their exit code and
# their last line.
MEASURE_LIBS ?= $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_SRAMS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_SRAMS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
MEASURE_LEF ?= $(KIT_CELLS)/lef/sg13g2_stdcell.lef
MEASURE_INPUTS = $(addprefix --lib ,$(MEASURE_LIBS)) $(addprefix --lef ,$(MEASURE_LEF))

# The stages record the cells that their hold repair adds. Setup repair also
# pads hold on its own and names those buffers hold*, which no record lists,
# so they are counted by name. HOLD_PREFIX=hold takes every buffer named
# hold* instead, for layouts built before the records.
# The delay cells are the kit set-up's kit_hold_cells.
HOLD_NETLIST ?= $(FLOW_BUILD)/6_final.v
HOLD_KIT ?= $(FLOW_KIT)
HOLD_PREFIX ?=
HOLD_RECORDS ?= $(if $(HOLD_PREFIX),,$(filter-out %/hold_cells_removed.txt,$(wildcard $(FLOW_BUILD)/reports/hold_cells_*.txt)))
HOLD_REMOVED ?= $(if $(HOLD_PREFIX),,$(wildcard $(FLOW_BUILD)/reports/hold_cells_removed.txt))
HOLD_CELL_LIMIT ?= 4200
HOLD_OUT ?= $(FLOW_BUILD)/reports/hold_cells
USED_WAY = $(if $(SPARES_USED),--used-spares $(SPARES_USED))
HOLD_WAY = --kit $(HOLD_KIT) $(addprefix --record ,$(HOLD_RECORDS)) $(addprefix --removed ,$(HOLD_REMOVED)) \
  $(if $(HOLD_PREFIX),--inserted-prefix $(HOLD_PREFIX),--setup-prefix hold) --spares '$(SPARE_PATTERN)'

# Spare cells are known by name alone, from the block's setup. They are never
# hold cells, not even the spare delay cells, unless SPARES_USED lists them as
# wired in by an ECO.
SPARE_PATTERN := $(shell echo 'source flow/$(FLOW_BLOCK)/setup.tcl; puts $$spare_name_pattern' | tclsh)
ifeq ($(SPARE_PATTERN),)
$(error flow/$(FLOW_BLOCK)/setup.tcl gives no spare_name_pattern)
endif

POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_TABLE ?= $(BUILD)/signoff/$(FLOW_BLOCK)/power/instances.tsv
POWER_OUT ?= $(FLOW_BUILD)/reports/power_groups

# The floorplan's cells, after the scan swap, are the function. The final DEF
# gives the total, less the fill cells.
MAKEUP_NETLIST ?= $(FLOW_BUILD)/6_final.v
MAKEUP_DEF ?= $(FLOW_BUILD)/6_final.def
MAKEUP_REFERENCE ?= $(FLOW_BUILD)/2_floorplan.def
MAKEUP_OUT ?= $(FLOW_BUILD)/reports/netlist_makeup

.PHONY: hold-cells clock-power netlist-makeup hold-cells-selftest clock-power-selftest netlist-makeup-selftest

hold-cells:
	@mkdir -p $(dir $(HOLD_OUT))
	@status=0; python3 flow/lib/hold_cells.py --netlist $(HOLD_NETLIST) $(MEASURE_INPUTS) $(HOLD_WAY) $(USED_WAY) \
	  --limit $(HOLD_CELL_LIMIT) --report $(HOLD_OUT).rpt --tsv $(HOLD_OUT).tsv > $(HOLD_OUT).log 2>&1 || status=$$?; \
	  cat $(HOLD_OUT).log; \
	  test $$status -eq 0 && tail -1 $(HOLD_OUT).log \
	  | grep -q -E '^hold cells: [0-9]+ \(limit [0-9]+\)(, of which [0-9]+ spare delay cells?)?: passed$$'

clock-power:
	@mkdir -p $(dir $(POWER_OUT))
	@status=0; python3 flow/lib/clock_power.py --netlist $(POWER_NETLIST) --power $(POWER_TABLE) $(MEASURE_INPUTS) \
	  $(HOLD_WAY) --report $(POWER_OUT).rpt --tsv $(POWER_OUT).tsv > $(POWER_OUT).log 2>&1 || status=$$?; \
	  cat $(POWER_OUT).log; \
	  test $$status -eq 0 && tail -1 $(POWER_OUT).log | grep -q -E '^power groups: .*: passed$$'

netlist-makeup:
	@mkdir -p $(dir $(MAKEUP_OUT))
	@status=0; python3 flow/lib/netlist_makeup.py --netlist $(MAKEUP_NETLIST) --def $(MAKEUP_DEF) \
	  --reference $(MAKEUP_REFERENCE) $(MEASURE_INPUTS) $(HOLD_WAY) $(USED_WAY) --report $(MAKEUP_OUT).rpt --tsv $(MAKEUP_OUT).tsv \
	  > $(MAKEUP_OUT).log 2>&1 || status=$$?; \
	  cat $(MAKEUP_OUT).log; \
	  test $$status -eq 0 && tail -1 $(MAKEUP_OUT).log | grep -q -E '^netlist make-up: [0-9]+ cells, [0-9.]+ um2, as in the final DEF: passed$$'

# The self-tests run the rules on a small hand-written block in tests/cases,
# with its records copied to a build folder of their own as the stages write them.
MEASURE_CASE = tests/cases/measure_small
HOLD_TEST_DIR = $(CHECK_DIR)/hold_cells_selftest
POWER_TEST_DIR = $(CHECK_DIR)/clock_power_selftest
MAKEUP_TEST_DIR = $(CHECK_DIR)/netlist_makeup_selftest

define measure_records
rm -rf $(1) && mkdir -p $(1)/reports
for stage in cts grt eco removed; do cp $(MEASURE_CASE)_hold_$$stage.txt $(1)/reports/hold_cells_$$stage.txt; done
endef

measure_run = $(MAKE) --no-print-directory FLOW_BUILD=$(1) SPARES_USED= HOLD_NETLIST=$(MEASURE_CASE).v \
  POWER_NETLIST=$(MEASURE_CASE).v POWER_TABLE=$(MEASURE_CASE)_power.tsv \
  MAKEUP_NETLIST=$(MEASURE_CASE).v MAKEUP_DEF=$(MEASURE_CASE).def MAKEUP_REFERENCE=$(MEASURE_CASE)_floorplan.def

# The block holds 8 hold cells, of which 7 are delay cells or named hold*,
# and a spare group's flop, delay cell, gate and ties. hold3 is on the scan hop
# into the spare flop and stays counted. Renamed out of the spare pattern, the
# spare delay cell counts as a ninth, and so it does when a used list names
# it, with the spare NAND gate, which stays out. A record naming a cell that is
# neither in the netlist nor removed, a used list naming a cell that is no
# spare, a limit below the count, a build folder without records and a kit
# set-up without a readable list of buffers as hold cells must each fail.
hold-cells-selftest: $(FLOW_KIT)
	$(call measure_records,$(HOLD_TEST_DIR))
	$(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 > $(HOLD_TEST_DIR)/good.log
	grep -E '^hold cells: 8 \(limit 8\): passed$$' $(HOLD_TEST_DIR)/good.log
	grep -E '^spare cells, never hold cells: 5 \(delay cells 1\)$$' $(HOLD_TEST_DIR)/good.log
	grep -P '^hold1\tsg13g2_dlygate4sd3_1\tinserted\td_scd\tcore_clk\tcore\t2$$' $(HOLD_TEST_DIR)/reports/hold_cells.tsv
	grep -P '^eco1_repair_7\tsg13g2_buf_4\tinserted\td\tcore_clk\tcore\t1$$' $(HOLD_TEST_DIR)/reports/hold_cells.tsv
	grep -P '^hold3\tsg13g2_dlygate4sd1_1\tinserted\tscd\treg_clk\treg_clk\t1$$' $(HOLD_TEST_DIR)/reports/hold_cells.tsv
	! grep -q '^spare_' $(HOLD_TEST_DIR)/reports/hold_cells.tsv
	sed 's/spare_west_00_dly_0/spare_west_0_dly_0/' $(MEASURE_CASE).v > $(HOLD_TEST_DIR)/renamed.v
	! cmp -s $(MEASURE_CASE).v $(HOLD_TEST_DIR)/renamed.v
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_NETLIST=$(HOLD_TEST_DIR)/renamed.v \
	  HOLD_OUT=$(HOLD_TEST_DIR)/renamed/hold_cells > $(HOLD_TEST_DIR)/renamed.log 2>&1
	grep -E '^spare cells, never hold cells: 4 \(delay cells 0\)$$' $(HOLD_TEST_DIR)/renamed.log
	grep -E '^hold cells: 9 \(limit 8\): FAILED$$' $(HOLD_TEST_DIR)/renamed.log
	$(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=9 SPARES_USED=$(MEASURE_CASE)_spares_used.tsv \
	  HOLD_OUT=$(HOLD_TEST_DIR)/used/hold_cells > $(HOLD_TEST_DIR)/used.log
	grep -E '^hold cells: 9 \(limit 9\), of which 1 spare delay cell: passed$$' $(HOLD_TEST_DIR)/used.log
	grep -E '^spare cells, never hold cells: 4 \(delay cells 0\)$$' $(HOLD_TEST_DIR)/used.log
	grep -P '^spare_west_00_dly_0\tsg13g2_dlygate4sd3_1\tspare delay cell\t' $(HOLD_TEST_DIR)/used/hold_cells.tsv
	! grep -q '^spare_west_00_nand2_0' $(HOLD_TEST_DIR)/used/hold_cells.tsv
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 SPARES_USED=$(MEASURE_CASE)_spares_used.tsv \
	  HOLD_OUT=$(HOLD_TEST_DIR)/used_limit/hold_cells > $(HOLD_TEST_DIR)/used_limit.log 2>&1
	grep -E '^hold cells: 9 \(limit 8\), of which 1 spare delay cell: FAILED$$' $(HOLD_TEST_DIR)/used_limit.log
	{ cat $(MEASURE_CASE)_spares_used.tsv; printf 'hold1\thold on a reg_clk path\n'; } > $(HOLD_TEST_DIR)/used_stray.tsv
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=9 SPARES_USED=$(HOLD_TEST_DIR)/used_stray.tsv \
	  HOLD_OUT=$(HOLD_TEST_DIR)/used_stray/hold_cells > $(HOLD_TEST_DIR)/used_stray.log 2>&1
	grep -E '^hold cells: FAILED \(used spares .*/used_stray\.tsv line 4: hold1 is not a spare cell\)$$' $(HOLD_TEST_DIR)/used_stray.log
	$(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_PREFIX=hold HOLD_OUT=$(HOLD_TEST_DIR)/prefix/hold_cells \
	  > $(HOLD_TEST_DIR)/prefix.log
	grep -E '^hold cells: 7 \(limit 8\): passed$$' $(HOLD_TEST_DIR)/prefix.log
	grep -E '^named hold\* but not buffers, left out: sg13g2_nand2_1 1$$' $(HOLD_TEST_DIR)/prefix.log
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=7 HOLD_OUT=$(HOLD_TEST_DIR)/limit/hold_cells \
	  > $(HOLD_TEST_DIR)/limit.log 2>&1
	grep -E '^hold cells: 8 \(limit 7\): FAILED$$' $(HOLD_TEST_DIR)/limit.log
	echo hold77 > $(HOLD_TEST_DIR)/reports/hold_cells_ghost.txt
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_OUT=$(HOLD_TEST_DIR)/ghost/hold_cells \
	  > $(HOLD_TEST_DIR)/ghost.log 2>&1
	grep -E '^error: hold77 of .*/hold_cells_ghost.txt is neither in the netlist nor removed$$' $(HOLD_TEST_DIR)/ghost.log
	grep -E '^hold cells: FAILED \(recorded names neither in the netlist nor removed: 1\)$$' $(HOLD_TEST_DIR)/ghost.log
	rm $(HOLD_TEST_DIR)/reports/hold_cells_ghost.txt
	grep -v '^set ::kit_hold_cells ' $(FLOW_KIT) > $(HOLD_TEST_DIR)/kit_unset.tcl
	! grep -q kit_hold_cells $(HOLD_TEST_DIR)/kit_unset.tcl
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_KIT=$(HOLD_TEST_DIR)/kit_unset.tcl \
	  HOLD_OUT=$(HOLD_TEST_DIR)/unset/hold_cells > $(HOLD_TEST_DIR)/unset.log 2>&1
	grep -E '^hold cells: FAILED \(kit set-up .*/kit_unset\.tcl: sets no kit_hold_cells\)$$' $(HOLD_TEST_DIR)/unset.log
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_KIT=$(HOLD_TEST_DIR)/kit_absent.tcl \
	  HOLD_OUT=$(HOLD_TEST_DIR)/absent/hold_cells > $(HOLD_TEST_DIR)/absent.log 2>&1
	grep -E '^hold cells: FAILED \(kit set-up .*/kit_absent\.tcl: couldn.t read file' $(HOLD_TEST_DIR)/absent.log
	{ cat $(FLOW_KIT); echo 'lappend ::kit_hold_cells sg13g2_nand2_1'; } > $(HOLD_TEST_DIR)/kit_nand.tcl
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_CELL_LIMIT=8 HOLD_KIT=$(HOLD_TEST_DIR)/kit_nand.tcl \
	  HOLD_OUT=$(HOLD_TEST_DIR)/nand/hold_cells > $(HOLD_TEST_DIR)/nand.log 2>&1
	grep -E '^hold cells: FAILED \(kit hold cell sg13g2_nand2_1 is not a buffer in the Liberty files\)$$' $(HOLD_TEST_DIR)/nand.log
	rm $(HOLD_TEST_DIR)/reports/hold_cells_*.txt
	! $(call measure_run,$(HOLD_TEST_DIR)) hold-cells HOLD_OUT=$(HOLD_TEST_DIR)/none/hold_cells > $(HOLD_TEST_DIR)/none.log 2>&1
	grep -E '^hold cells: FAILED \(no record of the cells that hold repair inserted' $(HOLD_TEST_DIR)/none.log
	@echo "the hold cell count left out the spare cells but a used spare delay cell, and failed on a spare delay cell renamed out of their pattern, a missing cell, a used list naming no spare, low limits, a folder without records and three bad kit set-ups"

# The spare group's five cells form a group of their own, so its flop is no
# register and its delay cell no hold cell, which a pattern that names no
# spare shows. Its rows add 0.001 mW to the block's 4.485 mW. The power table
# without the row of one clock buffer, and with a row for a cell that the
# netlist lacks, must each fail.
clock-power-selftest: $(FLOW_KIT)
	$(call measure_records,$(POWER_TEST_DIR))
	$(call measure_run,$(POWER_TEST_DIR)) clock-power > $(POWER_TEST_DIR)/good.log
	grep -E '^power groups: 4.486 mW in 42 rows, clock network 0.453 mW in 11 cells: passed$$' $(POWER_TEST_DIR)/good.log
	grep -E '^leaves +3 +0.100 +buf_4 1 buf_8 1 inv_8 1$$' $(POWER_TEST_DIR)/good.log
	grep -E '^balance cells +6 +0.183 +buf_16 2 buf_8 2 buf_2 1 buf_4 1$$' $(POWER_TEST_DIR)/good.log
	grep -E '^classed by structure, their names matching no rule: leaves 1$$' $(POWER_TEST_DIR)/good.log
	grep -E '^spares: 5 cells in 1 group, 101.6 um2, 0.0010 mW: dlygate4sd3_1 1 nand2_1 1 sdfrbpq_1 1 tiehi 1 tielo 1$$' \
	  $(POWER_TEST_DIR)/good.log
	grep -E '^sinks: SRAM clock pins 1, register clock pins 7, spare flop clock pins 1$$' $(POWER_TEST_DIR)/good.log
	grep -P '^spares\t-\t5\t0.001000\t0.000000\t0.000001\t0.001001\t101.61$$' $(POWER_TEST_DIR)/reports/power_groups.tsv
	grep -P '^registers\t-\t7\t' $(POWER_TEST_DIR)/reports/power_groups.tsv
	grep -P '^hold cells\t-\t8\t' $(POWER_TEST_DIR)/reports/power_groups.tsv
	$(call measure_run,$(POWER_TEST_DIR)) clock-power SPARE_PATTERN='^none$$' POWER_OUT=$(POWER_TEST_DIR)/unspared/power_groups \
	  > $(POWER_TEST_DIR)/unspared.log
	grep -P '^spares\t-\t0\t' $(POWER_TEST_DIR)/unspared/power_groups.tsv
	grep -P '^registers\t-\t8\t' $(POWER_TEST_DIR)/unspared/power_groups.tsv
	grep -P '^hold cells\t-\t9\t' $(POWER_TEST_DIR)/unspared/power_groups.tsv
	grep -v -P '^clock_balance1\t' $(MEASURE_CASE)_power.tsv > $(POWER_TEST_DIR)/missing.tsv
	! cmp -s $(MEASURE_CASE)_power.tsv $(POWER_TEST_DIR)/missing.tsv
	! $(call measure_run,$(POWER_TEST_DIR)) clock-power POWER_TABLE=$(POWER_TEST_DIR)/missing.tsv \
	  POWER_OUT=$(POWER_TEST_DIR)/missing/power_groups > $(POWER_TEST_DIR)/missing.log 2>&1
	grep -E '^error: power table has no row for clock_balance1 \(sg13g2_buf_2\)$$' $(POWER_TEST_DIR)/missing.log
	grep -E '^power groups: FAILED \(netlist instances without a row: 1, first clock_balance1\)$$' $(POWER_TEST_DIR)/missing.log
	{ cat $(MEASURE_CASE)_power.tsv; printf 'ghost_buf\tsg13g2_buf_1\t1e-7\t0.0\t0.0\t1e-7\n'; } > $(POWER_TEST_DIR)/stray.tsv
	! $(call measure_run,$(POWER_TEST_DIR)) clock-power POWER_TABLE=$(POWER_TEST_DIR)/stray.tsv \
	  POWER_OUT=$(POWER_TEST_DIR)/stray/power_groups > $(POWER_TEST_DIR)/stray.log 2>&1
	grep -E '^error: power table row ghost_buf \(sg13g2_buf_1\) is not in the netlist$$' $(POWER_TEST_DIR)/stray.log
	@echo "the power groups kept the spares apart, and failed on a missing row and on a row that the netlist lacks"

# The block's 39 cells split into every row, and under the used list its spare
# delay cell and NAND gate move to a row of their own with the same total. A
# final DEF without fanout3, which the netlist still holds, must fail.
netlist-makeup-selftest: $(FLOW_KIT)
	$(call measure_records,$(MAKEUP_TEST_DIR))
	$(call measure_run,$(MAKEUP_TEST_DIR)) netlist-makeup > $(MAKEUP_TEST_DIR)/good.log
	cut -f 1,2 $(MAKEUP_TEST_DIR)/reports/netlist_makeup.tsv | tr '\t\n' ' ;' \
	  | grep -x 'row cells;function 11;tie cells 2;clock network 11;hold cells 8;repair cells 2;spares 5;total 39;'
	grep -E '^not counted, without signal pins: 3 \(sg13g2_fill_1 1, sg13g2_fill_4 1, sg13g2_fill_8 1\)$$' $(MAKEUP_TEST_DIR)/good.log
	grep -E '^function: scan flops 7, logic 2, SRAMs 1, clock gates 1$$' $(MAKEUP_TEST_DIR)/good.log
	grep -E '^netlist make-up: 39 cells, 51508.8 um2, as in the final DEF: passed$$' $(MAKEUP_TEST_DIR)/good.log
	$(call measure_run,$(MAKEUP_TEST_DIR)) netlist-makeup SPARES_USED=$(MEASURE_CASE)_spares_used.tsv \
	  MAKEUP_OUT=$(MAKEUP_TEST_DIR)/used/netlist_makeup > $(MAKEUP_TEST_DIR)/used.log
	cut -f 1,2 $(MAKEUP_TEST_DIR)/used/netlist_makeup.tsv | tr '\t\n' ' ;' | grep -x \
	  'row cells;function 11;tie cells 2;clock network 11;hold cells 8;repair cells 2;spares 3;spares used by ECOs 2;total 39;'
	grep -E '^spares used by ECOs: 2 cells \(dlygate4sd3_1 1, nand2_1 1\), of which 1 delay cell counted by the hold count$$' \
	  $(MAKEUP_TEST_DIR)/used.log
	grep -E '^netlist make-up: 39 cells, 51508.8 um2, as in the final DEF: passed$$' $(MAKEUP_TEST_DIR)/used.log
	sed -f tests/cases/measure_small_def_bad.sed $(MEASURE_CASE).def > $(MAKEUP_TEST_DIR)/bad.def
	! cmp -s $(MEASURE_CASE).def $(MAKEUP_TEST_DIR)/bad.def
	! $(call measure_run,$(MAKEUP_TEST_DIR)) netlist-makeup MAKEUP_DEF=$(MAKEUP_TEST_DIR)/bad.def \
	  MAKEUP_OUT=$(MAKEUP_TEST_DIR)/bad/netlist_makeup > $(MAKEUP_TEST_DIR)/bad.log 2>&1
	grep -E '^error: fanout3 \(sg13g2_buf_1\) is in the netlist, not in the final DEF$$' $(MAKEUP_TEST_DIR)/bad.log
	grep -E '^netlist make-up: FAILED \(rows add up to 39 cells and 51508.8 um2, the final DEF holds 38 cells with signal pins and 51501.6 um2\)$$' \
	  $(MAKEUP_TEST_DIR)/bad.log
	@echo "the netlist make-up split the block into its six rows, and seven with the used spares, and failed on a final DEF that lacks one of its cells"
