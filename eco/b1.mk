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

# Netlist patch on revision B's final layout
# The patch takes the nearest free spares and writes the changed connections for the route.
B1_DIR := $(BUILD)/lauderet_b1
B1_BASE_RESULTS := $(BUILD)/lauderet/orfs/results/sky130hd/lauderet/base
B1_PATCH_DIR := $(B1_DIR)/patch
.PHONY: b1-patch
b1-patch: $(B1_PATCH_DIR)/patch.done

$(B1_PATCH_DIR)/patch.key: FORCE
	@$(call update_key,$@,$(B1_BASE_RESULTS)/6_final.odb $(BUILD)/lauderet/final_slow.spef flow/lauderet_b1/patch.tcl \
	  constraints/lauderet/func.sdc,$(TOOL_VERSIONS))

$(B1_PATCH_DIR)/patch.done: $(B1_PATCH_DIR)/patch.key
	@echo "b1: netlist patch"
	@mkdir -p $(B1_PATCH_DIR)
	@BASE_ODB=$(B1_BASE_RESULTS)/6_final.odb BASE_SDC=constraints/lauderet/func.sdc BASE_SPEF=$(BUILD)/lauderet/final_slow.spef \
	  CORNER_LIB=$(LIB_slow) CORNER_MACRO_LIBS="$(call macro_libs_b1,slow)" \
	  PATCH_CHANGES=$(B1_PATCH_DIR)/changes.tsv PATCH_REPORT=$(B1_PATCH_DIR)/spares_used.txt \
	  PATCH_NETLIST=$(B1_PATCH_DIR)/lauderet.v $(pnr_script) flow/lauderet_b1/patch.tcl > $(B1_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -20 $(B1_PATCH_DIR)/patch.log; exit 1; }
	@grep -h "^patch:" $(B1_PATCH_DIR)/patch.log
	@cat $(B1_PATCH_DIR)/spares_used.txt
	@touch $@

macro_libs_b1 = $(SRAM_LIB) $(BUILD)/match_partition/abstract/match_partition_$(1).lib

# Route of the change, by the metal-only method
# The scratch DEF holds every untouched net as special shapes; the router takes met1 to met3 alone, and the
# splice writes the routed branches and nets into revision B's DEF.
B1_ROUTE_DIR := $(B1_DIR)/route
B1_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
B1_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
B1_LEFS := $(B1_CELL_LEF) $(CURDIR)/$(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(CURDIR)/$(VIEWS_DIR)/match_partition.lef
B1_BASE_DEF := $(BUILD)/lauderet/final/lauderet.def
metal_only = python3 flow/lauderet_b1/metal_only.py $(1) --base-def $(B1_BASE_DEF) --changes $(B1_PATCH_DIR)/changes.tsv \
  --lef $(B1_TECH_LEF) $(B1_CELL_LEF)
.PHONY: b1-route
b1-route: $(B1_ROUTE_DIR)/route.done

$(B1_ROUTE_DIR)/route.key: $(B1_PATCH_DIR)/patch.done FORCE
	@$(call update_key,$@,$(B1_PATCH_DIR)/patch.key $(B1_BASE_DEF) flow/lauderet_b1/metal_only.py flow/lauderet_b1/route.tcl,$(NUM_CORES))

$(B1_ROUTE_DIR)/route.done: $(B1_ROUTE_DIR)/route.key
	@echo "b1: route"
	@mkdir -p $(B1_ROUTE_DIR)
	@$(call metal_only,scratch) --out $(B1_ROUTE_DIR)/scratch.def --taps $(B1_ROUTE_DIR)/taps.tsv > $(B1_ROUTE_DIR)/scratch.log 2>&1 \
	  || { tail -5 $(B1_ROUTE_DIR)/scratch.log; exit 1; }
	@grep -h "nets held" $(B1_ROUTE_DIR)/scratch.log
	@TECH_LEF=$(B1_TECH_LEF) LAYOUT_LEFS="$(B1_LEFS)" SCRATCH_DEF=$(B1_ROUTE_DIR)/scratch.def ROUTE_DIR=$(B1_ROUTE_DIR) \
	  ROUTED_DEF=$(B1_ROUTE_DIR)/routed.def $(pnr_script) flow/lauderet_b1/route.tcl > $(B1_ROUTE_DIR)/route.log 2>&1 \
	  || { tail -20 $(B1_ROUTE_DIR)/route.log; exit 1; }
	@grep -h "$(ROUTE_SUMMARY)\|$(ROUTE_RESULT)" $(B1_ROUTE_DIR)/route.log | tail -3
	@$(call metal_only,splice) --routed $(B1_ROUTE_DIR)/routed.def --out $(B1_ROUTE_DIR)/lauderet.def > $(B1_ROUTE_DIR)/splice.log 2>&1 \
	  || { tail -5 $(B1_ROUTE_DIR)/splice.log; exit 1; }
	@cat $(B1_ROUTE_DIR)/splice.log
	@touch $@

# Final database, netlist, GDS and timing of revision B1
B1_FINAL_DIR := $(B1_DIR)/final
B1_ODB := $(B1_FINAL_DIR)/lauderet.odb
.PHONY: b1-final
b1-final: $(B1_DIR)/final.done

$(B1_DIR)/final.key: $(B1_ROUTE_DIR)/route.done FORCE
	@$(call update_key,$@,$(B1_ROUTE_DIR)/route.key flow/lauderet_b1/final.tcl flow/common/gds_pins.py,$(NUM_CORES))

$(B1_DIR)/final.done: $(B1_DIR)/final.key
	@echo "b1: final"
	@rm -rf $(B1_FINAL_DIR) && mkdir -p $(B1_FINAL_DIR)
	@cp $(B1_ROUTE_DIR)/lauderet.def $(B1_FINAL_DIR)/lauderet.def
	@TECH_LEF=$(B1_TECH_LEF) LAYOUT_LEFS="$(B1_LEFS)" B1_DEF=$(B1_FINAL_DIR)/lauderet.def B1_ODB=$(B1_ODB) \
	  B1_NETLIST=$(B1_FINAL_DIR)/lauderet.v $(pnr_script) flow/lauderet_b1/final.tcl > $(B1_FINAL_DIR)/final.log 2>&1 \
	  || { tail -20 $(B1_FINAL_DIR)/final.log; exit 1; }
	@$(MAKE) --no-print-directory b1-gds
	@$(foreach mode,func shift,$(foreach corner,slow fast typical,\
	  LAYOUT_ODB=$(B1_ODB) LAYOUT_SDC=constraints/lauderet/$(mode).sdc MODE=$(mode) CORNER=$(corner) CORNER_LIB=$(LIB_$(corner)) \
	  CORNER_MACRO_LIBS="$(call macro_libs_b1,$(corner))" CLOCK_TREE_BUILT=1 LAYOUT_PARASITICS=$(RC_$(corner)) \
	  LAYOUT_SPEF=$(B1_DIR)/final_$(corner).spef $(pnr_script) flow/common/report_timing.tcl \
	  > $(B1_DIR)/final_timing_$(mode)_$(corner).txt 2>&1 || { tail -20 $(B1_DIR)/final_timing_$(mode)_$(corner).txt; exit 1; }; \
	  grep -h "^timing:\|^clock:" $(B1_DIR)/final_timing_$(mode)_$(corner).txt;))
	@touch $@

# Stream the GDS of the spliced DEF
# The layer map's LEF paths count from the DEF's folder, so the technology file is written beside the DEF.
ORFS_UTILS := $(FLOW_HOME)/util
B1_GDS_INPUTS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(CURDIR)/$(BUILD)/match_partition/abstract/6_final.gds
.PHONY: b1-gds
b1-gds:
	@cp $(B1_TECH_LEF) $(B1_FINAL_DIR)/klayout_tech.lef
	@python3 $(ORFS_UTILS)/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(B1_FINAL_DIR)/klayout.lyt --lef-files $(CURDIR)/$(B1_FINAL_DIR)/klayout_tech.lef $(B1_LEFS) \
	  --reference-dir $(CURDIR)/$(B1_FINAL_DIR) --map-files > $(B1_FINAL_DIR)/gds.log 2>&1 || { tail $(B1_FINAL_DIR)/gds.log; exit 1; }
	@klayout -zz -rd design_name=lauderet -rd in_def=$(CURDIR)/$(B1_FINAL_DIR)/lauderet.def -rd in_files="$(B1_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(CURDIR)/$(B1_FINAL_DIR)/merged.gds -rd tech_file=$(CURDIR)/$(B1_FINAL_DIR)/klayout.lyt \
	  -rd layer_map= -r $(ORFS_UTILS)/def2stream.py >> $(B1_FINAL_DIR)/gds.log 2>&1 || { tail $(B1_FINAL_DIR)/gds.log; exit 1; }
	@klayout -zz -rd source=$(B1_FINAL_DIR)/merged.gds -rd target=$(B1_FINAL_DIR)/lauderet.gds -r flow/common/gds_pins.py \
	  > $(B1_FINAL_DIR)/gds_pins.log 2>&1 || { tail -20 $(B1_FINAL_DIR)/gds_pins.log; exit 1; }
	@rm -f $(B1_FINAL_DIR)/merged.gds
	@grep -h "^gds:" $(B1_FINAL_DIR)/gds_pins.log

# Revision B's final DEF against release 2.0's
# B1 reuses revision B's base layers and upper masks, so the base must stay line for line that of release 2.0.
# The first line names the writer and its build, and is left out of the digest.
BASE_DIGEST := eco/b1/base_def.sha256
BASE_DIGEST_DEF ?= $(B1_BASE_DEF)
.PHONY: check-base-digest check-base-digest-bad
check-base-digest:
	@test -s $(BASE_DIGEST_DEF) || { echo "base-digest: FAIL no DEF at $(BASE_DIGEST_DEF)"; exit 1; }
	@digest=$$(tail -n +2 $(BASE_DIGEST_DEF) | sha256sum | cut -d' ' -f1); \
	if [ "$$digest" = "$$(cat $(BASE_DIGEST))" ]; then \
	  echo "base-digest: $(BASE_DIGEST_DEF) below its header line equals release 2.0's ($$digest)"; \
	else \
	  echo "base-digest: FAIL $(BASE_DIGEST_DEF) below its header line has digest $$digest, release 2.0's is $$(cat $(BASE_DIGEST))"; \
	  exit 1; \
	fi

# Show the check failing on another database, such as release 1.2's frozen top
check-base-digest-bad:
	@test -n "$(BAD_DEF)" || { echo "base-digest: give BAD_DEF, a DEF that is not release 2.0's"; exit 1; }
	@$(call expect_failure,$(MAKE) --no-print-directory check-base-digest BASE_DIGEST_DEF=$(BAD_DEF),check-base-digest-bad)

# Equivalence of revision B1's synthesized and patched netlists with B1's RTL
B1_EQUIV_RTL = $(B1_SOURCES)/rtl/lauderet_pkg.sv $(filter-out %/lauderet_pkg.sv,$(subst rtl/,$(B1_SOURCES)/rtl/,$(DESIGN_FILES)))
.PHONY: b1-equiv
b1-equiv: $(B1_DIR)/final.done $(B1_NETLIST)
	@$(MAKE) --no-print-directory prove-b1 LEVEL=lauderet EQUIV_NAME_B1=synth EQUIV_NETLIST_B1=$(B1_NETLIST)
	@$(MAKE) --no-print-directory prove-b1 LEVEL=lauderet EQUIV_NAME_B1=patched EQUIV_NETLIST_B1=$(B1_FINAL_DIR)/lauderet.v

.PHONY: prove-b1
prove-b1:
	@$(call timed,equiv-b1-$(EQUIV_NAME_B1)) env EQUIV_DIR=$(B1_DIR)/equiv EQUIV_NAME=$(EQUIV_NAME_B1) EQUIV_NETLIST=$(EQUIV_NETLIST_B1) \
	  EQUIV_TOP=lauderet EQUIV_LIB="$(EQUIV_LIBS)" EQUIV_BLACKBOXES="$(EQUIV_BLACKBOXES)" EQUIV_TIED_PINS="$(EQUIV_TIED_PINS)" \
	  EQUIV_RTL="$(B1_EQUIV_RTL)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_HINTS=$(B1_SYNTH_DIR)/stages EQUIV_SCRIPTS=scripts \
	  EQUIV_WALL=1800 EQUIV_THREADS=$(NUM_CORES) tools/equivalence.sh

# Companion checks of revision B1
# The top's checks run on B1's database in a folder of their own, with revision B's chain and island reports, since
# the change keeps every chain. The metal-only reports then compare B1 with revision B.
B1_CHECKS_DIR := $(BUILD)/checks_b1
B1_BASE_REPORTS := $(BUILD)/lauderet/orfs/reports/sky130hd/lauderet/base
B1_CHECK_SETTINGS = CHECKS_DIR=$(B1_CHECKS_DIR) TOP_BUILD=$(B1_DIR) TOP_CHAINS=$(B1_BASE_REPORTS)/scan_chains.txt \
  TOP_SPARES=$(B1_BASE_REPORTS)/spare_islands.txt CHECK_TOP_NAME=lauderet_b1 \
  CHECK_TOP_REPORT=$(BUILD)/signoff/lauderet-b1/report.json CHECK_TOP_ODB=$(B1_ODB) \
  CHECK_TOP_RTL_DIR=$(B1_SOURCES)/rtl CHECK_TOP_SYNTH=$(B1_NETLIST)
.PHONY: checks-b1 checks-b1-layout
checks-b1: checks-b1-layout
	$(MAKE) --no-print-directory check-ir $(B1_CHECK_SETTINGS)

# Run what needs no sign-off report, as continuous integration does
checks-b1-layout: $(B1_DIR)/final.done
	$(MAKE) --no-print-directory check-power-sources check-pin-order check-scan-top check-reset check-flat \
	  check-final-layout-top check-chains-final spares $(B1_CHECK_SETTINGS)
	$(MAKE) --no-print-directory check-base-digest
	$(MAKE) --no-print-directory eco-rerouted METAL_CHANGE_ODBS=$(B1_ODB) ECO_NONE_MOVED=1
	$(MAKE) --no-print-directory eco-clock-shift METAL_CHANGE_ARRIVALS=$(B1_CHECKS_DIR)/flat/clock_arrivals_slow.txt
