# The project's own checks of the built levels beyond the sign-off command, and their self-tests on bad inputs.
# make -f scripts/checks.mk checks checks-selftest [BUILD=folder] [CHECKS_BUILD=folder]

BUILD ?= build
CHECKS_BUILD ?= $(BUILD)/checks
ifndef PNR
include tools/tools.mk
endif
PARTITION_LEF := $(BUILD)/rx_module/rx_module.lef

.PHONY: checks checks-selftest scan-shift scan-shift-selftest layout-targets layout-targets-selftest clock-report
checks: scan-shift layout-targets clock-report
checks-selftest: scan-shift-selftest layout-targets-selftest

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
