# maardu-d2drx: synthesis, layout and hand-off views of rx_module and d2drx
include tools/tools.mk

BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SRAM_MASTERS := fakeram7_64x256 fakeram7_256x32
SRAM_LIBS := $(foreach name,$(SRAM_MASTERS),$(KIT)/lib/NLDM/$(name).lib)
SRAM_LEFS := $(foreach name,$(SRAM_MASTERS),$(KIT)/lef/$(name).lef)
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_CORNERS := slow typical fast
STAGES := floorplan scan place_global place cts route eco finish

# rx_module, the hardened partition
rx_module_MACRO_LIBS := $(SRAM_LIBS)
rx_module_MACRO_LEFS := $(SRAM_LEFS)
rx_module_BLACKBOXES :=
rx_module_RESETS := rst_n
rx_module_BLOCKS :=
rx_module_GDS := $(CELL_GDS)
rx_module_VIEWS :=

# d2drx, the top with four copies of rx_module's abstract
RX_MODULE_VIEWS := $(BUILD)/rx_module/rx_module.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rx_module/rx_module_$(corner).lib)
d2drx_MACRO_LIBS := $(SRAM_LIBS) $(BUILD)/rx_module/rx_module_slow.lib
d2drx_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/rx_module/rx_module.lef
d2drx_BLACKBOXES := rx_module
d2drx_RESETS := rst_core_n rst_reg_n
d2drx_BLOCKS := rx_module
d2drx_GDS := $(CELL_GDS) $(BUILD)/rx_module/final.gds
d2drx_VIEWS := $(RX_MODULE_VIEWS)

.PHONY: all clean rx_module d2drx views FORCE
all: rx_module d2drx
rx_module: $(BUILD)/rx_module/final.gds views
d2drx: $(BUILD)/d2drx/final.gds
views: $(RX_MODULE_VIEWS)

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates, so a touch or a checkout
# redoes nothing. Each stage depends on a stamp under inputs/ that holds the md5 sums of its inputs and
# is rewritten only when one of them differs.
FORCE:
stamp = @mkdir -p $(@D); md5sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# Per level: synthesis, the layout stages in order, GDS. Each stage reads the checkpoint of the one before.
define level
.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-gds $(1)-check
$(1)_LAYOUT_INPUTS := flow/common.tcl flow/hold_classes.tcl flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc) tools/pnr_hooks.tcl $($(1)_VIEWS)

$(1)-synth: $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/inputs/synth
	mkdir -p $(BUILD)/$(1)
	DESIGN=$(1) SYNTH_DIR=$(abspath $(BUILD))/$(1) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	  MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" BLACKBOXES="$($(1)_BLACKBOXES)" RESET_INPUTS="$($(1)_RESETS)" THREADS=$(THREADS) \
	  $(call SYNTH,$(abspath $(BUILD))/$(1)) > $(BUILD)/$(1)/synth.log 2>&1
$(BUILD)/$(1)/inputs/synth: $(RTL_FILES) tools/synth.tcl $(wildcard constraints/$(1)_*.sdc) $($(1)_VIEWS) FORCE
	$$(stamp)

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/inputs/floorplan
	$$(call run_stage,$(1),floorplan_$(1),floorplan)
$(BUILD)/$(1)/inputs/floorplan: $(BUILD)/$(1)/synth.v flow/floorplan_$(1).tcl flow/pdn_$(1).tcl flow/pin_order.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-scan: $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/inputs/scan
	$$(call run_stage,$(1),scan_swap,scan)
$(BUILD)/$(1)/inputs/scan: $(BUILD)/$(1)/floorplan.odb flow/scan_swap.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-place_global: $(BUILD)/$(1)/place_global.odb
$(BUILD)/$(1)/place_global.odb: $(BUILD)/$(1)/inputs/place_global
	$$(call run_stage,$(1),place_global,place_global)
$(BUILD)/$(1)/inputs/place_global: $(BUILD)/$(1)/scan.odb flow/place_global.tcl flow/place_stations.tcl flow/scan_stitch.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-place: $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/inputs/place
	$$(call run_stage,$(1),place,place)
$(BUILD)/$(1)/inputs/place: $(BUILD)/$(1)/place_global.odb flow/place.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-cts: $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/inputs/cts
	$$(call run_stage,$(1),cts,cts)
$(BUILD)/$(1)/inputs/cts: $(BUILD)/$(1)/place.odb flow/cts.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-route: $(BUILD)/$(1)/route.odb
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/inputs/route
	$$(call run_stage,$(1),route,route)
$(BUILD)/$(1)/inputs/route: $(BUILD)/$(1)/cts.odb flow/route.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-eco: $(BUILD)/$(1)/eco.odb
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/inputs/eco
	$$(call run_stage,$(1),eco_hold,eco)
$(BUILD)/$(1)/inputs/eco: $(BUILD)/$(1)/route.odb flow/eco_hold.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-finish: $(BUILD)/$(1)/final.odb
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/inputs/finish
	$$(call run_stage,$(1),finish,final)
$(BUILD)/$(1)/inputs/finish: $(BUILD)/$(1)/eco.odb flow/finish.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(stamp)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/inputs/gds
	klayout -zz -r flow/def2gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $($(1)_MACRO_LEFS)" -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd gds_files="$($(1)_GDS)" -rd out_file=$$@ > $(BUILD)/$(1)/gds.log 2>&1
$(BUILD)/$(1)/inputs/gds: $(BUILD)/$(1)/final.odb flow/def2gds.py $($(1)_GDS) FORCE
	$$(stamp)

$(1)-check: $(BUILD)/$(1)/place.odb
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) SETTINGS=$(CURDIR)/flow/$(1).tcl BLOCKS="$($(1)_BLOCKS)" \
	  FLOW_SDC=$(CURDIR)/constraints/$(1)_flow.sdc $(PNR) scripts/check_floorplan.tcl

# The same check on settings that break it must fail.
$(1)-check-selftest: $(BUILD)/$(1)/place.odb
	@if DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) SETTINGS=$(CURDIR)/tests/cases/$(1)_bad_settings.tcl BLOCKS="$($(1)_BLOCKS)" \
	  FLOW_SDC=$(CURDIR)/constraints/$(1)_flow.sdc $(PNR) scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_selftest.log 2>&1; \
	  then echo "floorplan check passed on bad settings"; exit 1; \
	  else grep -c '^FAIL' $(BUILD)/$(1)/reports/check_selftest.log | sed 's/^/floorplan check failed on bad settings: /; s/$$$$/ items/'; fi
endef
$(foreach name,rx_module d2drx,$(eval $(call level,$(name))))

# One layout stage: its script, the level's flow constraints, a log beside the checkpoint.
run_stage = DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) NETLIST=$(abspath $(BUILD))/$(1)/synth.v BLOCKS="$($(1)_BLOCKS)" \
  FLOW_SDC=$(CURDIR)/constraints/$(1)_flow.sdc SHIFT_SDC=$(CURDIR)/constraints/$(1)_shift.sdc $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1

# rx_module's views, one corner a session
$(BUILD)/rx_module/rx_module_%.lib: $(BUILD)/rx_module/inputs/abstract
	DESIGN=rx_module BUILD_DIR=$(abspath $(BUILD))/rx_module CORNER=$* FLOW_SDC=$(CURDIR)/constraints/rx_module_flow.sdc \
	  $(PNR) flow/abstract.tcl > $(BUILD)/rx_module/abstract_$*.log 2>&1
$(BUILD)/rx_module/rx_module.lef: $(BUILD)/rx_module/rx_module_slow.lib
$(BUILD)/rx_module/inputs/abstract: $(BUILD)/rx_module/final.odb flow/abstract.tcl $(rx_module_LAYOUT_INPUTS) FORCE
	$(stamp)

# CI: the main partition through global placement
# The flow fails on an endpoint without a constraint or a query in the constraints that matches nothing
# (each mode's file and the layout's), on a macro off the grid, outside the core or over another, and on a
# supply pin or grid shape that is not connected. The self-test shows each check failing on a bad input.
.PHONY: ci ci-flow ci-flow-selftest early
CI_LEVEL := rx_module
CI_CONSTRAINTS := $(foreach mode,flow func shift,constraints/$(CI_LEVEL)_$(mode).sdc)

ci: ci-flow ci-flow-selftest $(CI_LEVEL)-equivalence $(CI_LEVEL)-check early

# One run of the layout check, its verdicts on the terminal and its log under reports/.
layout_check = ( mkdir -p $(BUILD)/$(1)/reports; \
  DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) BLOCKS="$($(1)_BLOCKS)" CHECKS=$(2) SDC_FILE=$(abspath $(3)) CASE=$(abspath $(4)) \
  $(PNR) scripts/check_layout.tcl > $(BUILD)/$(1)/reports/$(5).log 2>&1; status=$$?; \
  grep -E '^(ok |FAIL|CHECK)' $(BUILD)/$(1)/reports/$(5).log; exit $$status )

ci-flow: $(BUILD)/$(CI_LEVEL)/place_global.odb
	@status=0; \
	$(foreach sdc,$(CI_CONSTRAINTS),$(call layout_check,$(CI_LEVEL),constraints,$(sdc),,check_$(basename $(notdir $(sdc)))) || status=1;) \
	$(call layout_check,$(CI_LEVEL),layout,,,check_layout) || status=1; \
	if [ $$status -ne 0 ]; then echo "CI FLOW: FAIL"; exit 1; fi; echo "CI FLOW: PASS"

# Each bad input, with the checks that must fail on it. A constraints file replaces the level's, and a
# script edits a copy of the checkpoint in the check's own session.
SELFTEST_CASES := rx_module_unconstrained.sdc:unconstrained rx_module_unmatched.sdc:unmatched \
  rx_module_macro_off_grid.tcl:macro_grid rx_module_macro_overlap.tcl:macro_overlap+placement \
  rx_module_macro_outside.tcl:macro_core+placement rx_module_supply_pin.tcl:supply_pins \
  rx_module_supply_grid.tcl:supply_grid

ci-flow-selftest: $(BUILD)/$(CI_LEVEL)/place_global.odb
	@passed=0; failed=0; \
	for item in $(SELFTEST_CASES); do \
	  case_file=tests/cases/$${item%%:*}; expected=$${item#*:}; log=$(BUILD)/$(CI_LEVEL)/reports/selftest_$${item%%.*}.log; \
	  if [ "$${case_file##*.}" = sdc ]; then checks=constraints; sdc=$(CURDIR)/$$case_file; edit=; \
	  else checks=layout; sdc=; edit=$(CURDIR)/$$case_file; fi; \
	  DESIGN=$(CI_LEVEL) BUILD_DIR=$(abspath $(BUILD))/$(CI_LEVEL) BLOCKS="$($(CI_LEVEL)_BLOCKS)" CHECKS=$$checks SDC_FILE=$$sdc CASE=$$edit \
	    $(PNR) scripts/check_layout.tcl > $$log 2>&1; status=$$?; \
	  verdict=pass; [ $$status -ne 0 ] || verdict=fail; \
	  for name in $$(echo $$expected | tr + ' '); do grep -q "^FAIL $$name:" $$log || verdict=fail; done; \
	  echo "$$verdict: $$case_file fails $$expected (exit $$status)"; \
	  if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Early sign-off of both levels: the partition on the global placement above, the top on its netlist.
# SIGNOFF_OUT, where set, takes the reports out of build/signoff.
early: $(BUILD)/$(CI_LEVEL)/place_global.odb $(BUILD)/d2drx/synth.v
	signoff run signoff/rx_module.toml -j $(THREADS) --early $(BUILD)/rx_module/place_global.def $(call signoff_out,rx_module.early)
	signoff run signoff/d2drx.toml -j $(THREADS) --early $(BUILD)/d2drx/synth.v $(call signoff_out,d2drx.early)
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

include tools/equivalence.mk
include model/model.mk
include model/murphi/murphi.mk
include scripts/checks.mk
include tools/reset_check.mk
include scripts/handoff.mk

# Every level from its sources to GDS, the sign-off command on each, then the project's own checks, the
# cell counts and the hand-off views. The figures are recorded by default; a release run passes
# SIGNOFF_FLAGS=--release, which compares them with the committed record instead.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
signoff: rx_module d2drx
	@status=0; \
	signoff run signoff/rx_module.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/d2drx.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory checks flat-timing bus-tables bus-tables-selftest pin-tables reset-check cell-count || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# A picture of a level's layout with its cells coloured by unit: make picture LEVEL=rx_module STAGE=place
LEVEL ?= rx_module
STAGE ?= final
.PHONY: picture
picture:
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/$(LEVEL)/$(STAGE).def \
	  -rd lefs="$(if $(filter d2drx,$(LEVEL)),$(BUILD)/rx_module/rx_module.lef)" -rd out=$(BUILD)/$(LEVEL)/$(STAGE).png -rd width=450

# Sign-off's function checks: lock, design, bench and coverage at both levels, and mutants over the whole
# design at the top, whose draw takes in the partition's RTL too. FUNCTION_THREADS sets each level's share.
TOP_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
PARTITION_FUNCTION_CHECKS ?= lock,design,bench,coverage
FUNCTION_THREADS ?= $(THREADS)
.PHONY: function function-rx_module function-d2drx
function:
	@status=0; \
	$(MAKE) --no-print-directory function-rx_module || status=1; \
	$(MAKE) --no-print-directory function-d2drx || status=1; \
	exit $$status
function-rx_module:
	signoff run signoff/rx_module.toml --only $(PARTITION_FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/rx_module.function
function-d2drx:
	signoff run signoff/d2drx.toml --only $(TOP_FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/d2drx.function

# The whole CI, with a pass and fail count at the end.
.PHONY: ci-all
ci-all:
	@scripts/ci.sh

clean:
	rm -rf $(BUILD)/rx_module $(BUILD)/d2drx
