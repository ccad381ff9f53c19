# Hand-off views of both levels from the last signed-off build, and their read-back
# make handoff [THREADS=n]; make handoff-readback reads back the views already written.

BUILD ?= build
ifndef PNR
include tools/tools.mk
endif

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS ?= rx_module d2drx
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_READBACK := $(HANDOFF)/readback
HANDOFF_LOGS := $(HANDOFF)/logs
spef_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Two sessions run side by side, each with half the threads.
HANDOFF_JOBS := $(if $(filter 1,$(THREADS)),1,2)
SESSION_THREADS = $(shell echo $$(( $(THREADS) / $(HANDOFF_JOBS) )))
handoff_sessions = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(HANDOFF_JOBS) SESSION_THREADS=$(SESSION_THREADS) THREADS=$(SESSION_THREADS)

# Sign-off's own timer writes the constraints and reads the views back. The router's timer, on the
# same files, read the top's setup 1.9 ps under sign-off's and chose other reference registers for the
# port budgets.
TIMER = openroad -no_splash -no_init -threads $(SESSION_THREADS) -exit

HANDOFF_TOP := d2drx
rx_module_HANDOFF_BLOCKS :=
d2drx_HANDOFF_BLOCKS := rx_module
d2drx_HANDOFF_SRAMS := fakeram7_64x256=4 fakeram7_256x32=4
rx_module_HANDOFF_SRAMS := fakeram7_64x256=1 fakeram7_256x32=1

# Environment of one session of level $(1)
handoff_env = DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) BLOCKS="$($(1)_HANDOFF_BLOCKS)" \
  SIGNOFF_DIR=$(abspath $(HANDOFF_SIGNOFF))/$(1) OUT=$(abspath $(HANDOFF)) WORK_DIR=$(abspath $(HANDOFF_LOGS)) \
  HANDOFF_DIR=$(abspath $(HANDOFF))

.PHONY: handoff handoff-views handoff-readback handoff-readback-sessions handoff-reports

# Views
define handoff_level
$(1)_HANDOFF_FILES := $(HANDOFF)/gds/$(1).gds $(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1).lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib $(HANDOFF)/spef/$(1)_$(call spef_tag,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(1)_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/lef/$(1).lef

$(HANDOFF)/gds/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D); cp $$< $$@

$(HANDOFF)/netlist/$(1).v: $(HANDOFF_SIGNOFF)/$(1)/layout/final.v
	@mkdir -p $$(@D); cp $$< $$@

$(HANDOFF)/spef/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/%.spef
	@mkdir -p $$(@D); cp $$< $$@

$(HANDOFF)/netlist/$(1).lvs.v: $(BUILD)/$(1)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF)/lef $(HANDOFF_LOGS)
	$(call handoff_env,$(1)) STEP=layout WRITE_LEF=$(if $(filter $(HANDOFF_TOP),$(1)),1,0) \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_layout.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/$(1)_layout.log; exit 1; }

# Constraints, one file per mode and corner, because each corner picks its own reference register
$(HANDOFF)/sdc/$(1)_%.sdc: $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(wildcard constraints/$(1)_*.sdc) flow/handoff.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(call handoff_env,$(1)) STEP=sdc MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $$(TIMER) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/$(1)_sdc_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The partition goes out as the top used it.
$(HANDOFF)/lef/rx_module.lef: $(BUILD)/rx_module/rx_module.lef
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/lib/rx_module_%.lib: $(BUILD)/rx_module/rx_module_%.lib
	@mkdir -p $(@D); cp $< $@

$(HANDOFF)/lef/d2drx.lef: $(HANDOFF)/netlist/d2drx.lvs.v
	@test -f $@

# The top's timing model, one corner a session
$(HANDOFF)/lib/d2drx_%.lib: $(HANDOFF_SIGNOFF)/d2drx/layout/final.v $(BUILD)/rx_module/rx_module_%.lib constraints/d2drx_func.sdc \
  constraints/d2drx_clocks.sdc constraints/d2drx_ports.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call handoff_env,d2drx) STEP=model CORNER=$* $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/d2drx_model_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/d2drx_model_$*.log; exit 1; }
	@grep '^MODEL' $(HANDOFF_LOGS)/d2drx_model_$*.log

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES))

handoff-reports:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_reports.py --level $(level) --signoff $(HANDOFF_SIGNOFF)/$(level) \
	  --cells $(BUILD)/$(level)/reports/cell_count.txt --out $(HANDOFF)/reports || status=1;) \
	exit $$status

# Read-back
# Each view is read once by the tool that takes it in: the timer reads the LEF, Liberty, netlist, SPEF
# and constraints of each level, mode and corner, and the top's models; the router reads the top's LEF;
# KLayout opens the GDS.
define readback_timing
$(HANDOFF_READBACK)/timing_$(1)_$(2)_$(3).tsv: $($(1)_HANDOFF_FILES) $(foreach block,$($(1)_HANDOFF_BLOCKS),$($(block)_HANDOFF_FILES)) \
  flow/handoff_readback.tcl
	@mkdir -p $(HANDOFF_READBACK) $(HANDOFF_LOGS); rm -f $$@
	-@$(call handoff_env,$(1)) STEP=timing MODE=$(2) CORNER=$(3) RECORD=$$(abspath $$@) \
	  $$(TIMER) flow/handoff_readback.tcl > $(HANDOFF_LOGS)/$(1)_readback_$(2)_$(3).log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/$(1)_readback_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call readback_timing,$(level),$(mode),$(corner))))))

$(HANDOFF_READBACK)/liberty_d2drx_%.tsv: $(HANDOFF)/lib/d2drx_%.lib flow/handoff_readback.tcl
	@mkdir -p $(@D); rm -f $@
	-@$(call handoff_env,d2drx) STEP=liberty CORNER=$* RECORD=$(abspath $@) \
	  $(TIMER) flow/handoff_readback.tcl > $(HANDOFF_LOGS)/d2drx_readback_liberty_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/d2drx_readback_liberty_$*.log; exit 1; }

$(HANDOFF_READBACK)/lef_d2drx.tsv: $(HANDOFF)/lef/d2drx.lef flow/handoff_readback.tcl
	@mkdir -p $(@D); rm -f $@
	-@$(call handoff_env,d2drx) STEP=lef RECORD=$(abspath $@) \
	  $(PNR) flow/handoff_readback.tcl > $(HANDOFF_LOGS)/d2drx_readback_lef.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/d2drx_readback_lef.log; exit 1; }

# The merged GDS must hold the cells of every partition, not only references to them, and place every
# SRAM, whose cell the kit leaves empty.
$(HANDOFF_READBACK)/gds_%.txt: $(HANDOFF)/gds/%.gds scripts/handoff_gds.py
	@mkdir -p $(@D); rm -f $@
	-@klayout -zz -r scripts/handoff_gds.py -rd gds=$< -rd top=$* -rd record=$@ \
	  -rd expect="$(foreach block,$($*_HANDOFF_BLOCKS),$(block)=4) $($*_HANDOFF_SRAMS)" \
	  -rd placeholders="$(SRAM_MASTERS)" > $(HANDOFF_LOGS)/$*_readback_gds.log 2>&1

$(HANDOFF_READBACK)/netlist_%.txt: $(HANDOFF)/netlist/%.lvs.v scripts/handoff_netlist.py
	@mkdir -p $(@D); rm -f $@
	-@python3 scripts/handoff_netlist.py --top $* --def $(BUILD)/$*/final.def --lvs $< \
	  --signoff $(HANDOFF_SIGNOFF)/$*/layout/final.pg.v > $@

HANDOFF_RECORDS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_READBACK)/timing_$(level)_$(mode)_$(corner).tsv))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/liberty_d2drx_$(corner).tsv) $(HANDOFF_READBACK)/lef_d2drx.tsv \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_READBACK)/gds_$(level).txt $(HANDOFF_READBACK)/netlist_$(level).txt)

handoff-readback-sessions: $(HANDOFF_RECORDS)

# The record judges every result, so a session that stopped counts as a failure there.
handoff-readback:
	@$(handoff_sessions) handoff-readback-sessions; \
	python3 scripts/handoff_record.py --readback $(HANDOFF_READBACK) --signoff $(HANDOFF_SIGNOFF) --levels $(HANDOFF_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --top $(HANDOFF_TOP) --top-def $(BUILD)/$(HANDOFF_TOP)/final.def \
	  --out $(HANDOFF)/readback.txt

handoff:
	@started=$$(date +%s); status=0; \
	$(handoff_sessions) handoff-views || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-reports || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-readback || status=1; \
	echo "HANDOFF: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - started )) s"; \
	exit $$status
