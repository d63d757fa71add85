# Metal-only changes on revision B's final layout

METAL_DIR := $(BUILD)/metal_only
METAL_BASE_RESULTS := $(BUILD)/lauderet/orfs/results/sky130hd/lauderet/base
METAL_BASE_ODB := $(METAL_BASE_RESULTS)/6_final.odb
METAL_START_ODB := $(METAL_DIR)/start.odb

# Databases of a change, in the order of its steps, the last one final
# With no change yet, the locked start database stands in, and both reports must find nothing moved.
METAL_CHANGE_ODBS ?= $(METAL_START_ODB)
METAL_CHANGE_ARRIVALS ?= $(CHECK_CLOCK_ARRIVALS)

.PHONY: eco-start eco-rerouted eco-clock-shift

# Lock every cell of the base for a change
eco-start: $(METAL_START_ODB)

$(METAL_DIR)/start.key: FORCE
	@$(call update_key,$@,$(METAL_BASE_ODB) flow/metal_only/start.tcl,$(TOOL_VERSIONS))

$(METAL_START_ODB): $(METAL_DIR)/start.key
	@mkdir -p $(METAL_DIR)
	@BASE_ODB=$(METAL_BASE_ODB) START_ODB=$@ START_DEF=$(METAL_DIR)/start.def \
	  $(pnr_script) flow/metal_only/start.tcl > $(METAL_DIR)/start.log 2>&1 || { tail -20 $(METAL_DIR)/start.log; exit 1; }
	@grep -h "^metal-only:" $(METAL_DIR)/start.log

# Nets that a change rerouted against the base
# The report splits them into new nets, base nets changed on purpose and base nets that the router moved, and
# fails on a base net with unchanged pins that moved farther than 50 um from the change.
eco-rerouted: $(METAL_START_ODB)
	@echo "eco: rerouted nets of $(notdir $(lastword $(METAL_CHANGE_ODBS))) against $(notdir $(METAL_BASE_ODB))"
	@ECO_NONE_MOVED=$(ECO_NONE_MOVED) ECO_FROZEN_ODB=$(METAL_BASE_ODB) ECO_STAGE_ODBS="$(METAL_CHANGE_ODBS)" ECO_REROUTED_REPORT=$(METAL_DIR)/rerouted_nets.txt \
	  $(pnr_script) scripts/eco_rerouted_nets.tcl > $(METAL_DIR)/rerouted_nets.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/rerouted_nets.log; exit 1; }
	@grep -h "^eco-rerouted:" $(METAL_DIR)/rerouted_nets.log

# Clock shift of every base sink through both levels at the slow corner
# Flat timing gives each clock pin's arrival, on the base in make check-flat and on the change in its own run.
# The target fails where the skew through both levels exceeds the specification's 0.5 ns.
eco-clock-shift:
	@test -s $(CHECK_CLOCK_ARRIVALS) || $(MAKE) --no-print-directory clock-arrivals
	@mkdir -p $(METAL_DIR)
	@python3 scripts/clock_shift.py $(CHECK_CLOCK_ARRIVALS) $(METAL_CHANGE_ARRIVALS) --target 0.5 --report $(METAL_DIR)/clock_shift.txt
