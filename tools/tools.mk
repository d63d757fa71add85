# Tools and their commands

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# Synthesize top $(1) from RTL folder $(2) with package $(3) and SDC $(4) into folder $(5)
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(SYNTH_THREADS) > $(5)/synth.log 2>&1 \
  || { tail -20 $(5)/synth.log; exit 1; }

# Run a layout script in batch
pnr_script = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# Versions for the stage keys
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) --version 2>&1 | head -1)

# Summary lines of the logs
SYNTH_SUMMARY = \[FLOW-040\]
ROUTE_SUMMARY = GRT-9011\|GRT-0018\|GRT-9010
