# eqcheck on the last netlist of the CI flow (global placement, scan swapped and stitched) against the RTL.
# scan_en is held at 0 and scan_out is taken off both sides. eqcheck refuses a path through a symbolic link
# and inputs in its working folder, so it runs in the resolved build folder with its inputs in in/.

EQUIVALENCE_STAGE := place_global
EQUIVALENCE_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(group))) $(SRAM_LIBS)
comma := ,
EQUIVALENCE_LIST := $(subst $() ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))

define equivalence
.PHONY: $(1)-equivalence
$(1)-equivalence: $(BUILD)/$(1)/equivalence/passed
$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/inputs/equivalence
	@folder=$$$$(realpath -m $(BUILD)/$(1)/equivalence); rm -rf $$$$folder; mkdir -p $$$$folder/in; \
	$(REFERENCE) --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $$$$folder/in/findings.txt -o $$$$folder/in/reference.v $(RTL_FILES) > $$$$folder/reference.log 2>&1 || exit 1; \
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD))/$(1) STAGE=$(EQUIVALENCE_STAGE) NETLIST=$$$$folder/in/netlist.v \
	  $(PNR) tools/equivalence_netlist.tcl > $$$$folder/netlist.log 2>&1 || exit 1; \
	cp -r $(BUILD)/$(1)/stages $$$$folder/in/stages; \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$(EQUIVALENCE_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence_job.yaml > $$$$folder/job.yaml; \
	cd $$$$folder; start=$$$$(date +%s); $(EQUIV) job.yaml > run.log 2>&1; status=$$$$?; \
	echo "$(1) $(EQUIVALENCE_STAGE) exit $$$$status in $$$$(( $$$$(date +%s) - start )) s: $$$$(grep -o 'Verdict: [A-Z-]*' run.log)"; \
	[ $$$$status -eq 0 ] && touch passed
$(BUILD)/$(1)/inputs/equivalence: $(BUILD)/$(1)/$(EQUIVALENCE_STAGE).odb $(BUILD)/$(1)/synth.v $(RTL_FILES) \
  tools/equivalence.mk tools/equivalence_job.yaml tools/equivalence_netlist.tcl FORCE
	$$(stamp)
endef
$(eval $(call equivalence,rx_module))
