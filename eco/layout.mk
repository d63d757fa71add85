# Dead-sector mask ECO layout

ECO_DIR := $(BUILD)/lauderet_eco
ECO_KEYS := $(ECO_DIR)/keys
ECO_FLOW := flow/lauderet_eco
ECO_CONFIG := $(ECO_FLOW)/config.mk
ECO_FROZEN_RESULTS := $(BUILD)/lauderet/orfs/results/sky130hd/lauderet/base
ECO_START_ODB ?= $(ECO_FROZEN_RESULTS)/6_final.odb
ECO_START_SDC ?= $(dir $(ECO_START_ODB))6_final.sdc
ECO_START_CHAINS ?= $(BUILD)/lauderet/orfs/reports/sky130hd/lauderet/base/scan_chains.txt
ECO_CHAINS := $(ECO_DIR)/scan_chains.txt
ECO_FINAL_DIR := $(ECO_DIR)/final

# Stock flow on the ECO's own variant
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs FLOW_VARIANT=eco
ECO_RESULTS := $(ECO_DIR)/orfs/results/sky130hd/lauderet/eco
ECO_VARS := $(ECO_DIR)/orfs/objects/sky130hd/lauderet/eco/vars.sh
ECO_SETTINGS := $(ECO_CONFIG) flow/lauderet/config.mk $(sort $(wildcard constraints/lauderet/*.sdc)) tools/tools.mk \
  tools/wire_estimates.tcl
ECO_COMMON := $(ECO_FLOW)/eco_lookup.tcl tools/eco_repair.tcl flow/common/scan.tcl flow/lauderet/macro_lookup.tcl flow/lauderet/clock_lookup.tcl

# Step times
eco_timed = /usr/bin/time -f "$(1) %e s" -a -o $(ECO_DIR)/stage_times.txt

# Run one step of the ECO script
# Arguments: step, input database, output database.
eco_step = echo "eco: $(1)"; source $(ECO_VARS) && \
  ECO_INPUT_ODB=$(2) ECO_OUTPUT_ODB=$(3) ECO_DIR=$(ECO_DIR) ECO_LOGIC_NETLIST=$(ECO_LOGIC_NETLIST) \
  ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_CHAINS=$(ECO_CHAINS) ECO_REPAIR=$(CURDIR)/tools/eco_repair.tcl ECO_RC_SLOW=$(RC_slow) ECO_RC_FAST=$(RC_fast) \
  $(call eco_timed,eco-$(1)) $(pnr_script) $(ECO_FLOW)/$(1).tcl > $(ECO_DIR)/$(1).log 2>&1 \
  || { tail -30 $(ECO_DIR)/$(1).log; exit 1; }; \
  grep -h "^eco: $(1):\|^eco: .*fail" $(ECO_DIR)/$(1).log

.PHONY: eco eco-insert eco-place eco-clock eco-scan eco-repair eco-route eco-final eco-equiv
eco: $(ECO_DIR)/final.done
eco-insert: $(ECO_DIR)/1_insert.odb
eco-place: $(ECO_DIR)/2_place.odb
eco-clock: $(ECO_DIR)/3_clock.odb
eco-scan: $(ECO_DIR)/4_scan.odb
eco-repair: $(ECO_DIR)/5_repair.odb
eco-route: $(ECO_DIR)/6_route.odb
eco-final: $(ECO_DIR)/final.done

# Variables of the variant
$(ECO_KEYS)/vars.key: FORCE
	@$(call update_key,$@,$(ECO_SETTINGS),$(FLOW_HOME) $(CURDIR))

$(ECO_VARS): $(ECO_KEYS)/vars.key
	@mkdir -p $(ECO_DIR)
	@$(ECO_ORFS) vars > $(ECO_DIR)/vars.log 2>&1 || { tail -20 $(ECO_DIR)/vars.log; exit 1; }

# Insert the added logic into the frozen database
$(ECO_KEYS)/insert.key: $(ECO_LOGIC_NETLIST) $(ECO_VARS) FORCE
	@$(call update_key,$@,$(ECO_START_ODB) $(ECO_LOGIC_NETLIST) $(ECO_KEYS)/vars.key $(ECO_FLOW)/insert.tcl $(ECO_COMMON),$(TOOL_VERSIONS) $(NUM_CORES))

$(ECO_DIR)/1_insert.odb: $(ECO_KEYS)/insert.key
	@$(call eco_step,insert,$(ECO_START_ODB),$@)

# Place the added cells beside the hit input
$(ECO_KEYS)/place.key: $(ECO_DIR)/1_insert.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/insert.key $(ECO_FLOW)/place.tcl,$(NUM_CORES))

$(ECO_DIR)/2_place.odb: $(ECO_KEYS)/place.key
	@$(call eco_step,place,$(ECO_DIR)/1_insert.odb,$@)

# Clock the added gates from taps of the frozen tree
$(ECO_KEYS)/clock.key: $(ECO_DIR)/2_place.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/place.key $(ECO_FLOW)/clock.tcl,$(NUM_CORES))

$(ECO_DIR)/3_clock.odb: $(ECO_KEYS)/clock.key
	@$(call eco_step,clock,$(ECO_DIR)/2_place.odb,$@)

# Add the new flip-flops to the nearest chain
$(ECO_KEYS)/scan.key: $(ECO_DIR)/3_clock.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/clock.key $(ECO_START_CHAINS) $(ECO_FLOW)/scan.tcl,$(NUM_CORES))

$(ECO_DIR)/4_scan.odb: $(ECO_KEYS)/scan.key
	@$(call eco_step,scan,$(ECO_DIR)/3_clock.odb,$@)

# Repair limits and timing on the added cells and changed nets
$(ECO_KEYS)/repair.key: $(ECO_DIR)/4_scan.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/scan.key $(ECO_FLOW)/repair.tcl,$(NUM_CORES))

$(ECO_DIR)/5_repair.odb: $(ECO_KEYS)/repair.key
	@$(call eco_step,repair,$(ECO_DIR)/4_scan.odb,$@)

# Route the changed nets
$(ECO_KEYS)/route.key: $(ECO_DIR)/5_repair.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/repair.key $(ECO_FLOW)/route.tcl,$(NUM_CORES))

$(ECO_DIR)/6_route.odb: $(ECO_KEYS)/route.key
	@$(call eco_step,route,$(ECO_DIR)/5_repair.odb,$@)

# Final database, DEF, netlist and GDS
# The GDS also keeps the pin shapes on the drawing layers.
$(ECO_KEYS)/final.key: $(ECO_DIR)/6_route.odb FORCE
	@$(call update_key,$@,$(ECO_KEYS)/route.key $(ECO_START_SDC) flow/common/gds_pins.py flow/common/report_timing.tcl,$(NUM_CORES))

$(ECO_DIR)/final.done: LEVEL = lauderet
$(ECO_DIR)/final.done: LEVEL_DIR = $(ECO_DIR)
$(ECO_DIR)/final.done: $(ECO_KEYS)/final.key
	@echo "eco: final"
	@rm -rf $(ECO_RESULTS) $(ECO_FINAL_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_FINAL_DIR)
	@cp $(ECO_DIR)/6_route.odb $(ECO_RESULTS)/6_1_fill.odb
	@cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	@$(call eco_timed,eco-final) $(ECO_ORFS) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || { tail -30 $(ECO_DIR)/final.log; exit 1; }
	@klayout -zz -rd source=$(ECO_RESULTS)/6_final.gds -rd target=$(ECO_FINAL_DIR)/lauderet.gds -r flow/common/gds_pins.py \
	  > $(ECO_FINAL_DIR)/gds_pins.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds_pins.log; exit 1; }
	@grep -h "^gds:" $(ECO_FINAL_DIR)/gds_pins.log
	@cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/lauderet.odb
	@cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/lauderet.def
	@cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/lauderet.v
	@cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_FINAL_DIR)/lauderet.sdc
	@$(call layout_timing,final,$(ECO_FINAL_DIR)/lauderet.odb,$(MODES),slow fast typical,extracted)
	@echo "eco: final database $(ECO_FINAL_DIR)/lauderet.odb, DEF lauderet.def, netlist lauderet.v, GDS lauderet.gds"
	@echo "eco: scan chains $(ECO_CHAINS)"
	@touch $@

# Equivalence of the ECO netlist with the patched RTL
ECO_DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/lauderet.json)
eco-equiv: LEVEL = lauderet
eco-equiv: EQUIV_DIR = $(ECO_DIR)/equiv
eco-equiv: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv: EQUIV_RTL = $(ECO_SOURCES)/rtl/lauderet_pkg.sv \
  $(addprefix $(ECO_SOURCES)/,$(filter-out rtl/lauderet_pkg.sv,$(ECO_DESIGN_FILES))) $(ECO_SOURCES)/rtl/dead_sector_mask.sv
eco-equiv: $(ECO_DIR)/final.done $(ECO_NETLIST)
	@$(call eco_timed,eco-equiv) $(call prove_equal,eco,$(ECO_FINAL_DIR)/lauderet.v)

# New sinks against the frozen clock range (design review E1)
# The route step measures every register behind the new gates and behind their taps on the routed, extracted
# database, and this target fails on any outside the frozen range.
.PHONY: eco-clock-range
eco-clock-range: $(ECO_DIR)/6_route.odb
	@grep -q "^PASS" $(ECO_DIR)/clock_range.txt || { sed "s/^/eco: clock range: /" $(ECO_DIR)/clock_range.txt; exit 1; }
	@sed "s/^/eco: clock range: /" $(ECO_DIR)/clock_range.txt

# Picture of the routed ECO top, as make picture-final draws the frozen one
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.done
	@mkdir -p $(ECO_DIR)/picture
	@LAYOUT_LEFS="$(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS_DIR)/match_partition.lef" \
	  LAYOUT_DEF=$(ECO_FINAL_DIR)/lauderet.def LAYOUT_IMAGE=$(ECO_DIR)/picture/final.png LAYOUT_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/common/picture.tcl > $(ECO_DIR)/picture/picture.log 2>&1 \
	  || { tail $(ECO_DIR)/picture/picture.log; exit 1; }
	@convert $(ECO_DIR)/picture/final.png -resize 480x -colors 32 PNG8:$(ECO_DIR)/picture/final_small.png
	@echo "picture: $(ECO_DIR)/picture/final.png and final_small.png"

# Nets that the ECO rerouted, against the frozen database
# The report splits them into new nets, frozen nets changed on purpose and frozen nets that the router moved, and
# names the step that first moved each. Sign-off's count is set beside the total where its report exists.
ECO_STAGE_ODBS = $(addprefix $(ECO_DIR)/,1_insert.odb 2_place.odb 3_clock.odb 4_scan.odb 5_repair.odb 6_route.odb) \
  $(ECO_FINAL_DIR)/lauderet.odb
.PHONY: eco-rerouted
eco-rerouted: $(ECO_DIR)/final.done
	@echo "eco: rerouted nets"
	@ECO_FROZEN_ODB=$(ECO_START_ODB) ECO_STAGE_ODBS="$(ECO_STAGE_ODBS)" ECO_REROUTED_REPORT=$(ECO_DIR)/rerouted_nets.txt \
	  ECO_SIGNOFF_REPORT=$(wildcard $(BUILD)/signoff/lauderet-eco/report.json) \
	  $(pnr_script) scripts/eco_rerouted_nets.tcl > $(ECO_DIR)/rerouted_nets.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/rerouted_nets.log; exit 1; }
	@grep -h "^eco-rerouted:" $(ECO_DIR)/rerouted_nets.log

# Cells that the ECO added, by group
.PHONY: eco-cells
eco-cells: $(ECO_DIR)/final.done
	@python3 scripts/eco_added_cells.py $(BUILD)/lauderet/final/lauderet.def $(ECO_FINAL_DIR)/lauderet.def \
	  | tee $(ECO_DIR)/added_cells.txt

# Clock shift of every frozen sink through both levels at the slow corner
# Flat timing gives each clock pin's arrival on both top databases. The target fails where the skew through both
# levels exceeds the specification's aim of 0.5 ns.
.PHONY: eco-clock-shift
eco-clock-shift: $(ECO_DIR)/final.done
	@$(MAKE) --no-print-directory clock-arrivals CHECK_TOP=frozen
	@$(MAKE) --no-print-directory clock-arrivals CHECK_TOP=eco
	@python3 scripts/clock_shift.py $(BUILD)/checks/flat/clock_arrivals_slow.txt $(BUILD)/checks_eco/flat/clock_arrivals_slow.txt \
	  --aim 0.5 --report $(ECO_DIR)/clock_shift.txt
