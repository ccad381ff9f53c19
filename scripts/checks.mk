# The project's own checks of the built levels beyond the sign-off command, and their self-tests on bad inputs.
# make -f scripts/checks.mk checks checks-selftest [BUILD=folder] [CHECKS_BUILD=folder]

BUILD ?= build
CHECKS_BUILD ?= $(BUILD)/checks
ifndef PNR
include tools/tools.mk
endif
PARTITION_LEF := $(BUILD)/rx_module/rx_module.lef

.PHONY: checks checks-selftest scan-shift scan-shift-selftest layout-targets layout-targets-selftest clock-report \
  flat-timing flat-timing-selftest cell-count cell-count-selftest pin-tables bus-tables bus-tables-selftest
checks: scan-shift layout-targets clock-report
checks-selftest: scan-shift-selftest layout-targets-selftest cell-count-selftest bus-tables-selftest

scan-shift:
	@status=0; \
	python3 scripts/scan_shift.py --top rx_module --netlist $(BUILD)/rx_module/final.v \
	  --build $(CHECKS_BUILD)/scan_shift/rx_module || status=1; \
	python3 scripts/scan_shift.py --top d2drx --netlist $(BUILD)/d2drx/final.v --netlist $(BUILD)/rx_module/final.v \
	  --build $(CHECKS_BUILD)/scan_shift/d2drx || status=1; \
	exit $$status

layout-targets:
	@status=0; \
	python3 scripts/check_slvt_share.py $(BUILD)/rx_module/final.def || status=1; \
	python3 scripts/check_slvt_share.py $(BUILD)/d2drx/final.def --partition rx_module=$(BUILD)/rx_module/final.def || status=1; \
	python3 scripts/check_utilization.py $(BUILD)/rx_module/final.def || status=1; \
	python3 scripts/check_channel.py $(BUILD)/d2drx/final.def --lef $(PARTITION_LEF) || status=1; \
	exit $$status

# The top's report adds the partition's own mean insertion delay to the arrival at its clock pins.
clock_report = DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) DEF=$(abspath $(2)) BLOCKS="$(3)" $(4) \
  $(PNR) scripts/clock_report.tcl > $(CHECKS_BUILD)/clock_report/$(5).log 2>&1; status=$$?; \
  sed -n '/^clock tree of/,$$p' $(CHECKS_BUILD)/clock_report/$(5).log | grep -v '^\['; [ $$status -eq 0 ]

clock-report:
	@mkdir -p $(CHECKS_BUILD)/clock_report; status=0; \
	( $(call clock_report,rx_module,$(BUILD)/rx_module/final.def,,,rx_module) ) || status=1; \
	inside=$$(sed -n 's/^mean register insertion delay of clk_core: \([0-9.]*\) ps/\1/p' $(CHECKS_BUILD)/clock_report/rx_module.log); \
	( $(call clock_report,d2drx,$(BUILD)/d2drx/final.def,rx_module,PARTITION_INSERTION=$$inside,d2drx) ) || status=1; \
	exit $$status

# A self-test passes when the check exits non-zero and prints the expected FAIL line.
expect_fail = ( $(1) ) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then echo "pass: $(4)"; else echo "fail: $(4) (exit $$status)"; failed=1; fi

SELFTEST := $(CHECKS_BUILD)/selftest

scan-shift-selftest:
	@mkdir -p $(SELFTEST); failed=0; \
	for mode in cut enable; do \
	  python3 tests/cases/scan_netlist_bad.py $$mode $(BUILD)/rx_module/final.v $(SELFTEST)/rx_module_scan_$$mode.v || exit 1; \
	  $(call expect_fail,python3 scripts/scan_shift.py --top rx_module --netlist $(SELFTEST)/rx_module_scan_$$mode.v \
	    --build $(SELFTEST)/scan_$$mode,$(SELFTEST)/scan_$$mode.log,^SCAN SHIFT rx_module: FAIL,scan shift fails on a netlist with $$mode); \
	done; exit $$failed

layout-targets-selftest:
	@mkdir -p $(SELFTEST); failed=0; \
	python3 tests/cases/layout_targets_bad.py slvt $(BUILD)/rx_module/final.def $(SELFTEST)/rx_module_slvt.def || exit 1; \
	python3 tests/cases/layout_targets_bad.py utilization $(BUILD)/rx_module/final.def $(SELFTEST)/rx_module_utilization.def || exit 1; \
	python3 tests/cases/layout_targets_bad.py channel $(BUILD)/d2drx/final.def $(SELFTEST)/d2drx_channel.def || exit 1; \
	$(call expect_fail,python3 scripts/check_slvt_share.py $(SELFTEST)/rx_module_slvt.def,$(SELFTEST)/slvt.log,^FAIL SLVT,SLVT share fails with two of every five cells SLVT); \
	$(call expect_fail,python3 scripts/check_utilization.py $(SELFTEST)/rx_module_utilization.def,$(SELFTEST)/utilization.log,^FAIL utilization of,utilization fails on a core cut by a quarter); \
	$(call expect_fail,python3 scripts/check_channel.py $(SELFTEST)/d2drx_channel.def --lef $(PARTITION_LEF),$(SELFTEST)/channel.log,^FAIL channel,channel fails with the far pair 6 um further north); \
	$(call expect_fail,DESIGN=rx_module BUILD_DIR=$(abspath $(BUILD))/rx_module DEF=$(abspath $(BUILD))/rx_module/place.def \
	  $(PNR) scripts/clock_report.tcl,$(SELFTEST)/clock.log,^FAIL clk_core,clock report fails on the placement before the tree); \
	exit $$failed

# Cell counts
# Hold repair on the whole die is held to a ceiling of our own: 8,500 cells, half of release 1.2's 17,150.
MAX_HOLD_CELLS ?= 8500
# Each level's synthesized and placed cells by category, into its reports folder. The top's report adds
# the partition's column and the whole die.
cell_count = mkdir -p $(BUILD)/$(1)/reports; \
  python3 scripts/cell_count.py $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/final.def $(2) > $(BUILD)/$(1)/reports/cell_count.txt; \
  result=$$?; cat $(BUILD)/$(1)/reports/cell_count.txt; [ $$result -eq 0 ]

cell-count:
	@status=0; \
	( $(call cell_count,rx_module,) ) || status=1; \
	( $(call cell_count,d2drx,--partition rx_module $(BUILD)/rx_module/synth.v $(BUILD)/rx_module/final.def --max-hold-cells $(MAX_HOLD_CELLS)) ) || status=1; \
	exit $$status

# A layout instance renamed to a prefix that no stage gives must stop the count, and a partition whose
# port buffers and repair cells are renamed as hold repair must break the ceiling on hold cells.
cell-count-selftest:
	@mkdir -p $(SELFTEST); failed=0; \
	sed -E '0,/^( *)- hold([0-9]+) /s//\1- detour\2 /' $(BUILD)/rx_module/final.def > $(SELFTEST)/rx_module_cell_count.def || exit 1; \
	$(call expect_fail,python3 scripts/cell_count.py $(BUILD)/rx_module/synth.v $(SELFTEST)/rx_module_cell_count.def,$(SELFTEST)/cell_count.log,^FAIL cell count .*: detour[0-9]* .*: no category,cell count fails on an instance named by no stage); \
	sed -E 's/^( *)- (load_slew|max_length|rebuffer|remap|input|output)([0-9]+) /\1- hold9\3 /' $(BUILD)/rx_module/final.def > $(SELFTEST)/rx_module_hold_cells.def || exit 1; \
	$(call expect_fail,python3 scripts/cell_count.py $(BUILD)/d2drx/synth.v $(BUILD)/d2drx/final.def --partition rx_module $(BUILD)/rx_module/synth.v $(SELFTEST)/rx_module_hold_cells.def --max-hold-cells $(MAX_HOLD_CELLS),$(SELFTEST)/hold_cells.log,^FAIL hold repair cells of whole die,hold cell ceiling fails with the partition's port buffers and repair cells counted as hold cells); \
	exit $$failed

# Flat timing of both levels
# Each level's netlist and parasitics come from its sign-off output folder, or else are written from the
# flow's layout at FLAT_*_STAGE (extracted when it is routed, estimated from the placement before). Each
# mode and corner is then timed in a session of its own.
FLAT_BUILD ?= $(CHECKS_BUILD)/flat_timing
FLAT_TOP ?= $(BUILD)/signoff/d2drx
FLAT_PARTITION ?= $(BUILD)/signoff/rx_module
FLAT_TOP_STAGE ?= final
FLAT_PARTITION_STAGE ?= final
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SETUP_FLOOR ?= 40
FLAT_HOLD_FLOOR ?= 1

# Sets the shell variable $(5) to the folder that holds level $(1)'s netlist and parasitics.
flat_level = if [ -f $(2)/layout/final.v ] && [ -f $(2)/parasitics/SS.spef ] && [ -f $(2)/parasitics/FF.spef ]; then \
    echo "flat timing: $(1) from its sign-off output in $(2)"; $(5)=$(abspath $(2)); \
  else \
    echo "flat timing: no sign-off output of $(1) in $(2), so netlist and parasitics come from $(BUILD)/$(1)/$(3).def"; \
    STEP=parasitics DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) BLOCKS="$(4)" LAYOUT=$(abspath $(BUILD))/$(1)/$(3).def \
      OUT=$(abspath $(FLAT_BUILD))/$(1) $(PNR) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_parasitics.log 2>&1 \
      || { tail -3 $(FLAT_BUILD)/$(1)_parasitics.log; exit 1; }; \
    $(5)=$(abspath $(FLAT_BUILD))/$(1); \
  fi

flat_inputs = mkdir -p $(FLAT_BUILD); \
  $(call flat_level,d2drx,$(FLAT_TOP),$(FLAT_TOP_STAGE),rx_module,top_dir); \
  $(call flat_level,rx_module,$(FLAT_PARTITION),$(FLAT_PARTITION_STAGE),,partition_dir)

# One session: mode $(1), corner $(2), reports into $(3), a core period in ps for a bad input as $(4),
# and the setup and hold floors in ps as $(5) and $(6).
flat_session = mkdir -p $(3); \
  MODE=$(1) CORNER=$(2) DESIGN=d2drx BUILD_DIR=$(abspath $(FLAT_BUILD)) TOP_DIR=$$top_dir PARTITION_DIR=$$partition_dir \
    REPORT_DIR=$(abspath $(3)) CORE_PERIOD_PS=$(4) SETUP_FLOOR_PS=$(5) HOLD_FLOOR_PS=$(6) \
    $(PNR) scripts/flat_timing.tcl > $(3)/flat_$(1)_$(2).log 2>&1; \
  result=$$?; grep '^FLAT' $(3)/flat_$(1)_$(2).log || echo "FLAT $(1) $(2): no result, see $(3)/flat_$(1)_$(2).log"; \
  [ $$result -eq 0 ]

flat-timing:
	@$(call flat_inputs); status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( $(call flat_session,$${mode},$${corner},$(FLAT_BUILD)/reports,,$(FLAT_SETUP_FLOOR),$(FLAT_HOLD_FLOOR)) ) || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING: FAIL"; exit 1; fi; echo "FLAT TIMING: PASS"

# The functional run at the slow corner with clk_core 189 ps shorter must fail, and the paths inside
# the partitions, which meet alone, must fail with it, so the tighter clock is seen to reach them.
FLAT_SELFTEST_PERIOD ?= 700
# With a setup or a hold floor that no layout meets, a run must fail with every end point met.
FLAT_SELFTEST_FLOOR ?= 1000
flat-timing-selftest:
	@$(call flat_inputs); \
	( $(call flat_session,func,slow,$(FLAT_BUILD)/selftest,$(FLAT_SELFTEST_PERIOD)) ) > /dev/null; result=$$?; \
	if [ $$result -ne 0 ] && grep -Eq '^  inside +setup +-' $(FLAT_BUILD)/selftest/flat_func_slow.txt; then \
	  echo "pass: flat timing fails with clk_core at $(FLAT_SELFTEST_PERIOD) ps"; \
	else echo "fail: flat timing with clk_core at $(FLAT_SELFTEST_PERIOD) ps (exit $$result)"; exit 1; fi; \
	( $(call flat_session,func,slow,$(FLAT_BUILD)/selftest_floor,,$(FLAT_SELFTEST_FLOOR)) ) > /dev/null; result=$$?; \
	if [ $$result -ne 0 ] && grep -Eq '^FLAT func slow: setup [0-9.]+ ps \(floor $(FLAT_SELFTEST_FLOOR), 0 failing\).* FAIL' \
	    $(FLAT_BUILD)/selftest_floor/flat_func_slow.txt; then \
	  echo "pass: flat timing fails on a met design with a setup floor of $(FLAT_SELFTEST_FLOOR) ps"; \
	else echo "fail: flat timing with a setup floor of $(FLAT_SELFTEST_FLOOR) ps (exit $$result)"; exit 1; fi; \
	( $(call flat_session,func,fast,$(FLAT_BUILD)/selftest_floor,,,$(FLAT_SELFTEST_FLOOR)) ) > /dev/null; result=$$?; \
	if [ $$result -ne 0 ] && grep -Eq '^FLAT func fast: setup [0-9.]+ ps \(floor 0, 0 failing\), hold [0-9.]+ ps \(floor $(FLAT_SELFTEST_FLOOR), 0 failing\).* FAIL' \
	    $(FLAT_BUILD)/selftest_floor/flat_func_fast.txt; then \
	  echo "pass: flat timing fails on a met design with a hold floor of $(FLAT_SELFTEST_FLOOR) ps"; \
	else echo "fail: flat timing with a hold floor of $(FLAT_SELFTEST_FLOOR) ps (exit $$result)"; exit 1; fi

# Bus plan tables
# The hop slacks and the partition budgets come from the flat timing reports of every mode and corner,
# the layer shares from the routed top.
# The tables fail when either side of a partition budget is negative in any mode or corner. The
# self-test takes a copy of the reports in which one copy's spine side of the lane budget is made
# negative at the fast corner of the shift mode, which no table shows, and the check must fail on it.
bus-tables: flat-timing
	@python3 scripts/bus_tables.py --reports $(FLAT_BUILD)/reports --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --top $(BUILD)/d2drx/final.def --lef $(PARTITION_LEF) --out doc/bus_tables.inc

bus-tables-selftest:
	@rm -rf $(FLAT_BUILD)/budget_selftest && mkdir -p $(FLAT_BUILD)/budget_selftest && \
	cp $(FLAT_BUILD)/reports/flat_*.tsv $(FLAT_BUILD)/budget_selftest/ && \
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "budget_spine" && $$2 == "lane_inputs, u_module_2" && $$3 == "max" && !done { $$4 = -0.1; done = 1 } { print }' \
	  $(FLAT_BUILD)/reports/flat_shift_fast.tsv > $(FLAT_BUILD)/budget_selftest/flat_shift_fast.tsv && \
	if python3 scripts/bus_tables.py --reports $(FLAT_BUILD)/budget_selftest --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	    > $(FLAT_BUILD)/budget_selftest/check.txt; then echo "fail: the budget check passed with a negative spine side"; exit 1; \
	elif grep -q 'lane_inputs: setup on the spine side is -0.1 ps (module 2, shift mode, fast corner)' $(FLAT_BUILD)/budget_selftest/check.txt; then \
	  echo "pass: the budget check fails on a negative spine side at the shift mode's fast corner"; \
	else echo "fail: the budget check did not name the negative spine side"; cat $(FLAT_BUILD)/budget_selftest/check.txt; exit 1; fi

# Pin tables
# Both are written from the final layouts, and either fails on a pin without a shape or off every edge.
# The top's also fails when a module's PHY lanes are out of order along the edge, and the partition's
# when a copy in the top breaks the lane order from the PHY edge.
pin-tables:
	@status=0; \
	python3 scripts/pin_table.py $(BUILD)/d2drx/final.def doc/pins_d2drx.csv || status=1; \
	python3 scripts/pin_table.py --partition $(BUILD)/rx_module/final.def doc/pins_rx_module.csv \
	  --top $(BUILD)/d2drx/final.def --lef $(PARTITION_LEF) || status=1; \
	exit $$status
