# Dead-sector mask ECO

ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_INPUTS := $(sort $(wildcard rtl/* tb/* model/*.py tests/cases/*.hex))

# Patched copies of the RTL, model and testbench
# The frozen folders are copied and every patch of eco/ is applied to the copy, so rtl/ and tb/ stay as frozen.
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_BUILD)/sources.key: FORCE
	@$(call update_key,$@,$(ECO_PATCHES) $(ECO_FROZEN_INPUTS),)

$(ECO_SOURCES)/applied: $(ECO_BUILD)/sources.key
	@echo "eco: applying $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb model tests $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched top
# The ECO database is compared with this netlist and with the patched RTL.
ECO_SYNTH_DIR := $(BUILD)/synth/lauderet_eco
ECO_NETLIST := $(ECO_SYNTH_DIR)/lauderet.v
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.key: $(ECO_SOURCES)/applied FORCE
	@$(MAKE) --no-print-directory partition-view $(VIEWS_DIR)/views.done
	@$(call update_key,$@,$(ECO_BUILD)/sources.key tools/synth.tcl tools/tools.mk constraints/lauderet/func.sdc \
	  $(SRAM_LIB) $(BUILD)/match_partition/abstract/match_partition_slow.lib,$(SYNTH_THREADS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.key
	@echo "synth: lauderet, patched for the ECO"
	@mkdir -p $(ECO_SYNTH_DIR)
	@SYNTH_BLACKBOXES=match_partition SYNTH_MACRO_LIBS="$(CURDIR)/$(SRAM_LIB) $(CURDIR)/$(BUILD)/match_partition/abstract/match_partition_slow.lib" \
	  $(call synthesize,lauderet,$(ECO_SOURCES)/rtl,$(ECO_SOURCES)/rtl/lauderet_pkg.sv,constraints/lauderet/func.sdc,$(ECO_SYNTH_DIR))
	@grep -h "$(SYNTH_SUMMARY)" $(ECO_SYNTH_DIR)/synth.log || true

# Synthesis of the added logic alone
# The ECO script inserts this netlist into the frozen database and joins its ports to frozen nets.
ECO_LOGIC_DIR := $(BUILD)/synth/eco_logic
ECO_LOGIC_NETLIST := $(ECO_LOGIC_DIR)/eco_logic.v
.PHONY: eco-logic
eco-logic: $(ECO_LOGIC_NETLIST)

$(ECO_LOGIC_DIR)/synth.key: $(ECO_SOURCES)/applied FORCE
	@$(call update_key,$@,$(ECO_BUILD)/sources.key eco/eco_logic.sv eco/eco_logic.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_THREADS))

$(ECO_LOGIC_NETLIST): $(ECO_LOGIC_DIR)/synth.key
	@echo "synth: eco_logic"
	@rm -rf $(ECO_LOGIC_DIR)/rtl && mkdir -p $(ECO_LOGIC_DIR)/rtl
	@cp $(ECO_SOURCES)/rtl/*.sv eco/eco_logic.sv $(ECO_LOGIC_DIR)/rtl/
	@SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= \
	  $(call synthesize,eco_logic,$(ECO_LOGIC_DIR)/rtl,$(ECO_LOGIC_DIR)/rtl/lauderet_pkg.sv,eco/eco_logic.sdc,$(ECO_LOGIC_DIR))
	@grep -h "$(SYNTH_SUMMARY)" $(ECO_LOGIC_DIR)/synth.log || true
