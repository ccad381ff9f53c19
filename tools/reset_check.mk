# Four-state reset check of the RTL in the simulator, and its self-test on RTL copies with one reset removed.
# make -f tools/reset_check.mk reset-check reset-check-selftest [CHECKS_BUILD=folder]

BUILD ?= build
CHECKS_BUILD ?= $(BUILD)/checks
SIM ?= poppy sim
RESET_CHECK_SEED ?= 1
RESET_CHECK_LEVELS := rx_module d2drx
RESET_CHECK_CELLS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

# Each bad input, a patch on rtl/, with the levels whose check must fail on it.
RESET_CHECK_CASES := reset_check_bus_request.patch:rx_module+d2drx reset_check_sideband_valid.patch:d2drx

# One run: level $(1), RTL folder $(2), run folder $(3). The bench's verdict is printed, and the exit
# status is the simulator's, which fails on the bench's errors and on any assertion of the RTL.
reset_check_run = mkdir -p $(3); \
  { ls $(2)/*.sv tb/models/*.sv; echo $(RESET_CHECK_CELLS) | tr ' ' '\n'; echo tests/reset_check/$(1)_reset_check.sv; } > $(3)/files.f; \
  start=$$(date +%s.%N); \
  $(SIM) -f $(3)/files.f --top $(1)_reset_check --seed $(RESET_CHECK_SEED) -nospecify --threads 2 > $(3)/simulation.log 2>&1; status=$$?; \
  grep -E '^(ERROR|RESET CHECK)|^ +Time:' $(3)/simulation.log | head -20; \
  echo "$(1): simulator exit $$status in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s, log $(3)/simulation.log"

.PHONY: reset-check reset-check-selftest
reset-check:
	@failed=0; \
	for level in $(RESET_CHECK_LEVELS); do \
	  ( $(call reset_check_run,$${level},rtl,$(CHECKS_BUILD)/reset_check/$${level}); exit $$status ) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "RESET CHECK: FAIL ($$failed of $(words $(RESET_CHECK_LEVELS)) levels)"; exit 1; fi; \
	echo "RESET CHECK: PASS"

reset-check-selftest:
	@passed=0; failed=0; \
	for item in $(RESET_CHECK_CASES); do \
	  patch_file=tests/cases/$${item%%:*}; name=$$(basename $${item%%:*} .patch); \
	  copy=$(CHECKS_BUILD)/reset_check/$$name; rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -p1 -d $$copy < $$patch_file || exit 1; \
	  for level in $$(echo $${item#*:} | tr + ' '); do \
	    ( $(call reset_check_run,$${level},$$copy/rtl,$$copy/$${level}); exit $$status ); status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^RESET CHECK $$level: FAIL" $$copy/$$level/simulation.log; then \
	      echo "pass: $$patch_file fails the $$level check"; passed=$$((passed + 1)); \
	    else echo "fail: $$patch_file does not fail the $$level check"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
