# Revision B1: the first metal-only change on revision B's base layers

B1_BUILD := $(BUILD)/b1
B1_SOURCES := $(B1_BUILD)/sources
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))

# Revision B1's RTL
# A copy of rtl/ with every patch of eco/b1 applied, so that rtl/ stays revision B's and both build from one commit.
.PHONY: b1-sources
b1-sources: $(B1_SOURCES)/applied

$(B1_BUILD)/sources.key: FORCE
	@$(call update_key,$@,$(B1_PATCHES) $(sort $(wildcard rtl/*.sv)),)

$(B1_SOURCES)/applied: $(B1_BUILD)/sources.key
	@echo "b1: applying $(notdir $(B1_PATCHES))"
	@rm -rf $(B1_SOURCES) && mkdir -p $(B1_SOURCES)
	@cp -r rtl $(B1_SOURCES)/
	@for patch in $(B1_PATCHES); do \
	  patch -d $(B1_SOURCES) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(B1_BUILD)/patch.log 2>&1 \
	    || { cat $(B1_BUILD)/patch.log; echo "b1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of revision B1's RTL
# The patched netlist is proved equal to this one, as sign-off's equiv check does.
B1_SYNTH_DIR := $(BUILD)/synth/lauderet_b1
B1_NETLIST := $(B1_SYNTH_DIR)/lauderet.v
.PHONY: b1-synth
b1-synth: $(B1_NETLIST)

$(B1_SYNTH_DIR)/synth.key: $(B1_SOURCES)/applied FORCE
	@$(MAKE) --no-print-directory partition-view $(VIEWS_DIR)/views.done LEVEL=lauderet
	@$(call update_key,$@,$(B1_BUILD)/sources.key tools/synth.tcl tools/tools.mk constraints/lauderet/func.sdc \
	  $(SRAM_LIB) $(BUILD)/match_partition/abstract/match_partition_slow.lib,$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(B1_NETLIST): $(B1_SYNTH_DIR)/synth.key
	@echo "synth: lauderet, revision B1"
	@mkdir -p $(B1_SYNTH_DIR)
	@SYNTH_BLACKBOXES=match_partition SYNTH_MACRO_LIBS="$(CURDIR)/$(SRAM_LIB) $(CURDIR)/$(BUILD)/match_partition/abstract/match_partition_slow.lib" \
	  $(call synthesize,lauderet,$(B1_SOURCES)/rtl,$(B1_SOURCES)/rtl/lauderet_pkg.sv,constraints/lauderet/func.sdc,$(B1_SYNTH_DIR))
	@grep -h "$(SYNTH_SUMMARY)" $(B1_SYNTH_DIR)/synth.log || true
