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

# Prove netlist $(2) equal to the RTL, under the name $(1)
prove_equal = env EQUIV_DIR=$(EQUIV_DIR) EQUIV_NAME=$(1) EQUIV_NETLIST=$(2) EQUIV_TOP=$(LEVEL) EQUIV_LIB="$(EQUIV_LIBS)" \
  EQUIV_BLACKBOXES="$(EQUIV_BLACKBOXES)" EQUIV_TIED_PINS="$(EQUIV_TIED_PINS)" \
  EQUIV_RTL="$(EQUIV_RTL)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_SCRIPTS=scripts \
  EQUIV_WALL=1800 EQUIV_THREADS=$(NUM_CORES) tools/equivalence.sh

# Versions for the stage keys
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) --version 2>&1 | head -1)

# Summary lines of the logs
SYNTH_SUMMARY = \[FLOW-040\]
ROUTE_SUMMARY = GRT-9011\|GRT-0018\|GRT-9010
ROUTE_RESULT = DRT-0199\|ANT-0002\|ANT-0001

# Log lines that count the cells each repair step inserted, by kind
REPAIR_LOG_LINES = tools/repair_log_lines.tsv

# Reader of the global router's overflow lines, and a log that overflows for the check's failing case
ROUTE_LOG_READER = tools/route_overflow.tcl
ROUTE_BAD_LOG = tools/cases/route_overflow_bad.log
