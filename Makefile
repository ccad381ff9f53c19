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
STAGES := floorplan scan place cts route finish

# rx_module, the hardened partition
rx_module_MACRO_LIBS := $(SRAM_LIBS)
rx_module_MACRO_LEFS := $(SRAM_LEFS)
rx_module_BLACKBOXES :=
rx_module_RESETS := rst_n
rx_module_BLOCKS :=
rx_module_GDS := $(CELL_GDS)

# d2drx, the top with four copies of rx_module's abstract
RX_MODULE_VIEWS := $(BUILD)/rx_module/rx_module.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rx_module/rx_module_$(corner).lib)
d2drx_MACRO_LIBS := $(SRAM_LIBS) $(BUILD)/rx_module/rx_module_slow.lib
d2drx_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/rx_module/rx_module.lef
d2drx_BLACKBOXES := rx_module
d2drx_RESETS := rst_core_n rst_reg_n
d2drx_BLOCKS := rx_module
d2drx_GDS := $(CELL_GDS) $(BUILD)/rx_module/final.gds
d2drx_DEPENDS := $(RX_MODULE_VIEWS) $(BUILD)/rx_module/final.gds

.PHONY: all clean rx_module d2drx views
all: rx_module d2drx
rx_module: $(BUILD)/rx_module/final.gds views
d2drx: $(BUILD)/d2drx/final.gds
views: $(RX_MODULE_VIEWS)

# Per level: synthesis, the layout stages in order, GDS. Each stage reads the checkpoint of the one before.
define level
.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-gds

$(1)-synth: $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/synth.v: $(RTL_FILES) tools/synth.tcl $(wildcard constraints/$(1)_*.sdc) $($(1)_DEPENDS)
	mkdir -p $(BUILD)/$(1)
	DESIGN=$(1) SYNTH_DIR=$(abspath $(BUILD))/$(1) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	  MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" BLACKBOXES="$($(1)_BLACKBOXES)" RESET_INPUTS="$($(1)_RESETS)" THREADS=$(THREADS) \
	  $(call SYNTH,$(abspath $(BUILD))/$(1)) > $(BUILD)/$(1)/synth.log 2>&1

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v flow/floorplan_$(1).tcl flow/$(1).tcl flow/common.tcl flow/pdn_$(1).tcl
	$$(call run_stage,$(1),floorplan_$(1),floorplan)

$(1)-scan: $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/floorplan.odb flow/scan_swap.tcl
	$$(call run_stage,$(1),scan_swap,scan)

$(1)-place: $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/scan.odb flow/place.tcl flow/scan_stitch.tcl
	$$(call run_stage,$(1),place,place)

$(1)-cts: $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb flow/cts.tcl
	$$(call run_stage,$(1),cts,cts)

$(1)-route: $(BUILD)/$(1)/route.odb
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb flow/route.tcl
	$$(call run_stage,$(1),route,route)

$(1)-finish: $(BUILD)/$(1)/final.odb
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.odb flow/finish.tcl
	$$(call run_stage,$(1),finish,final)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/def2gds.py
	klayout -zz -r flow/def2gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $($(1)_MACRO_LEFS)" -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd gds_files="$($(1)_GDS)" -rd out_file=$$@ > $(BUILD)/$(1)/gds.log 2>&1

$(1)-check: $(BUILD)/$(1)/place.odb
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) SETTINGS=$(CURDIR)/flow/$(1).tcl BLOCKS="$($(1)_BLOCKS)" \
	  FLOW_SDC=$(CURDIR)/constraints/$(1)_flow.sdc $(PNR) scripts/check_floorplan.tcl
endef
$(foreach name,rx_module d2drx,$(eval $(call level,$(name))))

# One layout stage: its script, the level's flow constraints, a log beside the checkpoint.
run_stage = DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) NETLIST=$(abspath $(BUILD))/$(1)/synth.v BLOCKS="$($(1)_BLOCKS)" \
  FLOW_SDC=$(CURDIR)/constraints/$(1)_flow.sdc $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1

# rx_module's views, one corner a session
$(BUILD)/rx_module/rx_module_%.lib: $(BUILD)/rx_module/final.odb flow/abstract.tcl
	DESIGN=rx_module BUILD_DIR=$(abspath $(BUILD))/rx_module CORNER=$* FLOW_SDC=$(CURDIR)/constraints/rx_module_flow.sdc \
	  $(PNR) flow/abstract.tcl > $(BUILD)/rx_module/abstract_$*.log 2>&1
$(BUILD)/rx_module/rx_module.lef: $(BUILD)/rx_module/rx_module_slow.lib

clean:
	rm -rf $(BUILD)/rx_module $(BUILD)/d2drx
