# Murphi models of the sideband protocol and the repair-map pipeline, run by `make model` outside CI

MURPHI_SOURCE := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := sideband repair_pipeline
MURPHI_THREADS ?= 2
RUMUR ?= rumur

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

# idle fields are undefined in the models, so the states stay few
$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error and prints the trace
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier
	$(abspath $<) > $@.part 2>&1 || (tail -n 200 $@.part; exit 1)
	mv $@.part $@
	grep -A 3 "State Space Explored" $@
