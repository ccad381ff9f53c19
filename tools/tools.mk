# Commands of the four tools; the Makefile and the flow reach them only through these variables.

THREADS ?= 4

# synthesis, called with the level's build folder
SYNTH = gatesyn --run-record $(1)/synth_record.json $(CURDIR)/tools/synth.tcl

# place and route: one script per stage, the hook file adds what OpenROAD lacks
PNR = laypnr -threads $(THREADS) -exit
PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# simulation
SIM = poppy sim

# equivalence: the reference is the RTL as written by synthesis, the check runs from a job file
REFERENCE = gatesyn ref
EQUIV = eqcheck --config

export PNR_HOOKS
