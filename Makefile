# Lauderet-TF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

# Level and thread counts
# Thread counts are pinned, so that a stage given the same inputs gives the same layout.
LEVEL ?= match_partition
NUM_CORES ?= 4
SYNTH_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

include $(wildcard tools/*.mk)
-include tb/bench.mk

# Folders of one level
BUILD := build
SYNTH_DIR = $(BUILD)/synth/$(LEVEL)
LEVEL_DIR = $(BUILD)/$(LEVEL)
KEYS = $(LEVEL_DIR)/keys
ORFS_WORK = $(CURDIR)/$(LEVEL_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/$(LEVEL)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/sky130hd/$(LEVEL)/base
NETLIST = $(SYNTH_DIR)/$(LEVEL).v
PLACED_ODB = $(ORFS_RESULTS)/3_place.odb
PLACED_DEF = $(LEVEL_DIR)/placed.def
STAGE_TIMES = $(LEVEL_DIR)/stage_times.txt
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Corners of the reports and views
# Each corner's cells go with the extraction rules of its own wire corner.
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
LIB_slow = $(SLOW_LIB)
LIB_fast = $(FAST_LIB)
LIB_typical = $(TYPICAL_LIB)
RC_slow = $(RC_RULES).max.calibre
RC_fast = $(RC_RULES).min.calibre
RC_typical = $(RC_RULES).nom.calibre

# Inputs of each stage
# A level's synthesis is keyed on the RTL files that its design description lists.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)
FUNC_SDC = constraints/$(LEVEL)/func.sdc
FLOW_SDC = constraints/$(LEVEL)/flow.sdc
CONSTRAINTS = $(sort $(wildcard constraints/$(LEVEL)/*.sdc))
GRADE_FILES = $(wildcard constraints/$(LEVEL)/grade_*.sdc)
MODES = $(sort $(basename $(notdir $(FUNC_SDC) $(filter-out $(FLOW_SDC) $(GRADE_FILES),$(CONSTRAINTS)))))
REPORT_SCRIPTS = $(addprefix flow/common/,abstract.tcl clock_summary.tcl gds_pins.py picture.tcl report_timing.tcl route_probe.tcl \
  sram_views.tcl)
FLOW_FILES = $(filter-out $(REPORT_SCRIPTS),$(sort $(wildcard flow/$(LEVEL)/* flow/common/*)))

# Speed grades
# The layout closes at the fast grade, and sign-off and the checks judge the same databases at both. Each mode's
# constraints read the grade's period and bounds first. A tool that takes one file gets both joined in the build
# folder: grade_sdc names that file for a grade, level and mode, and join_grade_sdc writes it.
LAYOUT_GRADE := 125
GRADE ?= $(LAYOUT_GRADE)
grade_sdc = $(BUILD)/constraints/grade_$(1)/$(2)/$(3).sdc
join_grade_sdc = mkdir -p $(BUILD)/constraints/grade_$(1)/$(2) \
  && cat constraints/$(2)/grade_$(1).sdc constraints/$(2)/$(3).sdc > $(call grade_sdc,$(1),$(2),$(3))

# Level specifics
# The top reads the partition as a black box with its timing view, and the SRAMs through run-time views.
VIEWS_DIR = $(BUILD)/views
SRAM_LIB = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PARTITION_LIB = $(BUILD)/match_partition/abstract/match_partition_slow.lib
ifeq ($(LEVEL),lauderet)
SYNTH_BLACKBOXES := match_partition
SYNTH_MACRO_LIBS := $(CURDIR)/$(SRAM_LIB) $(CURDIR)/$(PARTITION_LIB)
LEVEL_SYNTH_INPUTS := $(SRAM_LIB) $(PARTITION_LIB) $(VIEWS_DIR)/match_partition.lef
LEVEL_PREREQUISITES := $(VIEWS_DIR)/views.done partition-view $(VIEWS_DIR)/match_partition.lef
LAYOUT_LEFS := $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS_DIR)/match_partition.lef
else
SYNTH_BLACKBOXES :=
SYNTH_MACRO_LIBS :=
LAYOUT_LEFS :=
endif
export SYNTH_BLACKBOXES SYNTH_MACRO_LIBS

# Stage keys
# A key holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage reruns when
# the content of an input changes and never for a date alone. Each key also holds the key of the stage before.
update_key = mkdir -p $(dir $(1)) && { sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $(1).new \
  && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key: $(1) changed"; fi

# Time a stage into the level's record
timed = /usr/bin/time -f "$(1) %e s" -a -o $(STAGE_TIMES)

# Timing views of a level's macros at one corner
# The top reads the SRAM's run-time view and the partition's view of that corner, so that the paths through them
# are timed too.
macro_libs = $(if $(filter lauderet,$(LEVEL)),$(SRAM_LIB) $(BUILD)/match_partition/abstract/match_partition_$(1).lib)

# Report the timing of a layout in each mode and corner
# Words: stage, database, modes, corners, and parasitics (placement, or extracted by each corner's rules).
layout_timing = $(foreach mode,$(3),$(call join_grade_sdc,$(LAYOUT_GRADE),$(LEVEL),$(mode)); $(foreach corner,$(4),\
  LAYOUT_ODB=$(2) LAYOUT_SDC=$(call grade_sdc,$(LAYOUT_GRADE),$(LEVEL),$(mode)) MODE=$(mode) CORNER=$(corner) CORNER_LIB=$(LIB_$(corner)) \
  CORNER_MACRO_LIBS="$(call macro_libs,$(corner))" \
  CLOCK_TREE_BUILT=$(if $(filter place,$(1)),0,1) LAYOUT_PARASITICS=$(if $(filter extracted,$(5)),$(RC_$(corner)),placement) \
  LAYOUT_SPEF=$(LEVEL_DIR)/$(1)_$(corner).spef \
  $(pnr_script) flow/common/report_timing.tcl > $(LEVEL_DIR)/$(1)_timing_$(mode)_$(corner).txt 2>&1 \
  || { tail -20 $(LEVEL_DIR)/$(1)_timing_$(mode)_$(corner).txt; exit 1; }; \
  grep -h "^timing:\|^clock:" $(LEVEL_DIR)/$(1)_timing_$(mode)_$(corner).txt;))

# Run the stock flow on this level's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth synth-partition synth-top
synth: $(NETLIST)

synth-partition:
	$(MAKE) synth LEVEL=match_partition

synth-top:
	$(MAKE) synth LEVEL=lauderet

$(SYNTH_DIR)/synth.key: $(LEVEL_PREREQUISITES) FORCE
	@$(call update_key,$@,$(sort $(DESIGN_FILES)) tools/synth.tcl tools/tools.mk $(FUNC_SDC) constraints/$(LEVEL)/grade_$(LAYOUT_GRADE).sdc $(LEVEL_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(NETLIST): $(SYNTH_DIR)/synth.key
	@echo "synth: $(LEVEL)"
	@mkdir -p $(SYNTH_DIR) $(LEVEL_DIR)
	@$(call join_grade_sdc,$(LAYOUT_GRADE),$(LEVEL),func)
	@$(call timed,synth) $(call synthesize,$(LEVEL),rtl,rtl/lauderet_pkg.sv,$(call grade_sdc,$(LAYOUT_GRADE),$(LEVEL),func),$(SYNTH_DIR))
	@grep -h "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log || true

# Run-time views of the SRAM
$(VIEWS_DIR)/views.key: FORCE
	@$(call update_key,$@,flow/common/sram_views.tcl,$(PDK_ROOT))

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.key
	@tclsh flow/common/sram_views.tcl $(VIEWS_DIR)
	@touch $@

# Run-time LEF of the partition, with a gate area on every input
$(VIEWS_DIR)/match_partition.lef: $(dir $(PARTITION_LIB))match_partition.lef flow/lauderet/partition_lef.tcl
	@mkdir -p $(VIEWS_DIR)
	@tclsh flow/lauderet/partition_lef.tcl $< $@

# Timing view of the partition for the top
.PHONY: partition-view
partition-view:
	@$(MAKE) --no-print-directory abstract LEVEL=match_partition

# Cell counts for both sizes
# LANES = 1 is built from a scratch copy of the package, as rtl/ holds the planned size only. The top then reads
# the partition without its timing view, whose ports are those of LANES = 2.
LANES1_DIR = $(BUILD)/synth/lanes1
.PHONY: cell-counts
cell-counts: $(NETLIST)
	@mkdir -p $(LANES1_DIR)/$(LEVEL)
	@sed -e 's/parameter int LANES = 2;/parameter int LANES = 1;/' rtl/lauderet_pkg.sv > $(LANES1_DIR)/lauderet_pkg.sv
	@grep -q "LANES = 1;" $(LANES1_DIR)/lauderet_pkg.sv || { echo "cell-counts: LANES not found in the package"; exit 1; }
	@SYNTH_MACRO_LIBS="$(filter-out %/$(notdir $(PARTITION_LIB)),$(SYNTH_MACRO_LIBS))" \
	  $(call synthesize,$(LEVEL),rtl,$(LANES1_DIR)/lauderet_pkg.sv,$(call grade_sdc,$(LAYOUT_GRADE),$(LEVEL),func),$(LANES1_DIR)/$(LEVEL))
	@for lanes in 2 1; do \
	  folder=$$([ $$lanes = 2 ] && echo $(SYNTH_DIR) || echo $(LANES1_DIR)/$(LEVEL)); \
	  grep -h "$(SYNTH_SUMMARY)" $$folder/synth.log | sed "s/^/cell-counts: $(LEVEL) LANES = $$lanes: /"; \
	done

# Floorplan, power grid and pins
.PHONY: floorplan place
floorplan: $(LEVEL_DIR)/floorplan.done
place: $(LEVEL_DIR)/place.done

$(KEYS)/floorplan.key: $(NETLIST) FORCE
	@$(call update_key,$@,$(SYNTH_DIR)/synth.key $(NETLIST) $(CONSTRAINTS) $(FLOW_FILES) $(LEVEL_SYNTH_INPUTS) tools/tools.mk $(wildcard tools/*.tcl),$(NUM_CORES))

$(LEVEL_DIR)/floorplan.done: $(KEYS)/floorplan.key
	@echo "floorplan: $(LEVEL)"
	@mkdir -p $(ORFS_RESULTS)
	@rm -f $(ORFS_RESULTS)/[1-6]_*
	@cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	@echo "source $(CURDIR)/$(FLOW_SDC)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(call timed,floorplan) $(ORFS) do-1_synth do-floorplan > $(LEVEL_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(LEVEL_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^pins:" $(LEVEL_DIR)/floorplan.log || true
	@touch $@

# Placement and chain stitching
$(KEYS)/place.key: $(LEVEL_DIR)/floorplan.done FORCE
	@$(call update_key,$@,$(KEYS)/floorplan.key $(FLOW_FILES),$(NUM_CORES))

$(LEVEL_DIR)/place.done: $(KEYS)/place.key
	@echo "place: $(LEVEL)"
	@rm -f $(ORFS_RESULTS)/3_*
	@$(call timed,place) $(ORFS) do-place > $(LEVEL_DIR)/place.log 2>&1 || { tail -30 $(LEVEL_DIR)/place.log; exit 1; }
	@grep -h "^spares: lattice\|^spares: [0-9]* islands\|^scan:" $(LEVEL_DIR)/place.log || true
	@LAYOUT_ODB=$(PLACED_ODB) LAYOUT_DEF=$(CURDIR)/$(PLACED_DEF) $(pnr_script) flow/common/write_def.tcl > $(LEVEL_DIR)/def.log 2>&1
	@$(call layout_timing,place,$(PLACED_ODB),func,slow fast,placement)
	@touch $@

# Clock tree and timing repair
CTS_ODB = $(ORFS_RESULTS)/4_cts.odb
.PHONY: cts
cts: $(LEVEL_DIR)/cts.done

$(KEYS)/cts.key: $(LEVEL_DIR)/place.done FORCE
	@$(call update_key,$@,$(KEYS)/place.key,$(NUM_CORES))

$(LEVEL_DIR)/cts.done: $(KEYS)/cts.key
	@echo "cts: $(LEVEL)"
	@rm -f $(ORFS_RESULTS)/4_*
	@$(call timed,cts) $(ORFS) do-cts > $(LEVEL_DIR)/cts.log 2>&1 || { tail -30 $(LEVEL_DIR)/cts.log; exit 1; }
	@$(call layout_timing,cts,$(CTS_ODB),$(MODES),slow fast typical,placement)
	@touch $@

# Global and detailed routing, antenna repair and fill cells
ROUTED_ODB = $(ORFS_RESULTS)/5_route.odb
.PHONY: route
route: $(LEVEL_DIR)/route.done

$(KEYS)/route.key: $(LEVEL_DIR)/cts.done FORCE
	@$(call update_key,$@,$(KEYS)/cts.key,$(NUM_CORES))

$(LEVEL_DIR)/route.done: $(KEYS)/route.key
	@echo "route: $(LEVEL)"
	@rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	@$(call timed,route) $(ORFS) do-route > $(LEVEL_DIR)/route.log 2>&1 || { tail -30 $(LEVEL_DIR)/route.log; exit 1; }
	@grep -h "$(ROUTE_SUMMARY)\|$(ROUTE_RESULT)" $(LEVEL_DIR)/route.log | tail -8
	@touch $@

# Final database, netlist, DEF and GDS
# The GDS keeps the pin shapes on the drawing layers too, where the top's wires meet them.
FINAL_DIR = $(LEVEL_DIR)/final
FINAL_ODB = $(ORFS_RESULTS)/6_final.odb
.PHONY: final
final: $(LEVEL_DIR)/final.done

$(KEYS)/final.key: $(LEVEL_DIR)/route.done FORCE
	@$(call update_key,$@,$(KEYS)/route.key flow/common/gds_pins.py,$(NUM_CORES))

$(LEVEL_DIR)/final.done: $(KEYS)/final.key
	@echo "final: $(LEVEL)"
	@rm -rf $(ORFS_RESULTS)/6_* $(FINAL_DIR)
	@mkdir -p $(FINAL_DIR)
	@$(call timed,final) $(ORFS) do-finish > $(LEVEL_DIR)/final.log 2>&1 || { tail -30 $(LEVEL_DIR)/final.log; exit 1; }
	@$(call timed,gds) $(ORFS) do-gds > $(LEVEL_DIR)/gds.log 2>&1 || { tail -30 $(LEVEL_DIR)/gds.log; exit 1; }
	@klayout -zz -rd source=$(ORFS_RESULTS)/6_final.gds -rd target=$(FINAL_DIR)/$(LEVEL).gds -r flow/common/gds_pins.py \
	  > $(FINAL_DIR)/gds_pins.log 2>&1 || { tail -20 $(FINAL_DIR)/gds_pins.log; exit 1; }
	@grep -h "^gds:" $(FINAL_DIR)/gds_pins.log
	@cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(LEVEL).def
	@cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(LEVEL).v
	@$(call layout_timing,final,$(FINAL_ODB),$(MODES),slow fast typical,extracted)
	@touch $@

# Equivalence of the synthesized and the final netlist with the RTL
# Both are compared with scan enable held low, and without the scan outputs, which the layout stitches.
EQUIV_DIR = $(LEVEL_DIR)/equiv
EQUIV_RTL = rtl/lauderet_pkg.sv $(filter-out rtl/lauderet_pkg.sv,$(DESIGN_FILES))
EQUIV_CLOCKS = $(if $(filter lauderet,$(LEVEL)),core_clk apb_clk,core_clk)
EQUIV_CONSTANTS = scan_en=0 $(if $(filter lauderet,$(LEVEL)),scan_mode=0)
EQUIV_REMOVED_PORTS = scan_out
EQUIV_LIBS = $(SLOW_LIB) $(if $(filter lauderet,$(LEVEL)),$(abspath $(SRAM_LIB)))
EQUIV_BLACKBOXES = $(if $(filter lauderet,$(LEVEL)),match_partition)
EQUIV_TIED_PINS = $(if $(filter lauderet,$(LEVEL)),$(foreach n,0 1 2 3,u_partition$(n).scan_in=4))
.PHONY: equiv
equiv: $(LEVEL_DIR)/final.done
	@$(call timed,equiv-synth) $(call prove_equal,synth,$(NETLIST))
	@$(call timed,equiv-final) $(call prove_equal,final,$(FINAL_DIR)/$(LEVEL).v)

# Routing probe of the placed layout
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/$(LEVEL)/config.mk)
.PHONY: route-probe
route-probe: $(LEVEL_DIR)/place.done
	@mkdir -p $(LEVEL_DIR)/route_probe
	@LAYOUT_ODB=$(PLACED_ODB) CORNER_LIB=$(SLOW_LIB) PROBE_DIR=$(LEVEL_DIR)/route_probe \
	  SIGNAL_LAYERS=$(call config_value,MIN_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  CLOCK_LAYERS=$(call config_value,MIN_CLK_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  $(call timed,route-probe) $(pnr_script) flow/common/route_probe.tcl > $(LEVEL_DIR)/route_probe/probe.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/route_probe/probe.log; exit 1; }
	@grep -h "$(ROUTE_SUMMARY)\|^Total wire length =\|^route:" $(LEVEL_DIR)/route_probe/probe.log

# Sign-off of constraints and taps on the placed layout
.PHONY: early
early: $(LEVEL_DIR)/place.done
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) $(SIGNOFF_VARS)

# Layout targets
.PHONY: check-layout check-layout-bad
check-layout: $(LEVEL_DIR)/place.done
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_NETLIST=$(NETLIST) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_CONFIG=flow/$(LEVEL)/config.mk LAYOUT_TARGETS=flow/$(LEVEL)/layout_targets.tcl \
	  $(pnr_script) scripts/check_layout.tcl

# Hold the routed layout to the same targets
# The chains are traced in the routed DEF. The netlist gives the starting utilization only, which is measured on the
# synthesized netlist as the floorplan sizes the core from it, and the top's targets hold none. Another routed
# layout of the level, such as a metal-only revision, is checked by passing its own FINAL_LAYOUT_DEF and
# FINAL_LAYOUT_NETLIST.
FINAL_LAYOUT_DEF = $(FINAL_DIR)/$(LEVEL).def
FINAL_LAYOUT_NETLIST = $(NETLIST)
final_layout_check = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_NETLIST=$(2) LAYOUT_DEF=$(1) LAYOUT_CONFIG=flow/$(LEVEL)/config.mk \
  LAYOUT_TARGETS=flow/$(LEVEL)/layout_targets.tcl $(pnr_script) scripts/check_layout.tcl

.PHONY: check-layout-final check-layout-final-bad
check-layout-final: $(LEVEL_DIR)/final.done
	@$(call final_layout_check,$(FINAL_LAYOUT_DEF),$(FINAL_LAYOUT_NETLIST))

# Show the final check failing on a routed layout with one chain broken
# One copy has a flip-flop's scan input cut and the other has an inverter put into that link. The check must fail
# on the chain in each, and a failure for any other reason fails this target.
FINAL_BAD_DIR = $(BUILD)/checks/layout_final_bad/$(LEVEL)
check-layout-final-bad: $(LEVEL_DIR)/final.done
	@mkdir -p $(FINAL_BAD_DIR)
	@for fault in cut invert; do \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_LAYOUT_DEF) BROKEN_DEF=$(FINAL_BAD_DIR)/$$fault.def FAULT=$$fault \
	    $(pnr_script) tests/cases/check_layout/break_chain.tcl > $(FINAL_BAD_DIR)/$$fault.log 2>&1 \
	    || { tail -5 $(FINAL_BAD_DIR)/$$fault.log; echo "check-layout-final-bad: cannot break a chain ($$fault)"; exit 1; }; \
	  grep -h "^break-chain:" $(FINAL_BAD_DIR)/$$fault.log; \
	  if $(call final_layout_check,$(FINAL_BAD_DIR)/$$fault.def,$(FINAL_LAYOUT_NETLIST)) > $(FINAL_BAD_DIR)/$$fault.check.log 2>&1; then \
	    echo "check-layout-final-bad: the check passed a broken chain ($$fault)"; exit 1; \
	  fi; \
	  grep -h "^check-layout: FAIL\|^check-layout: [0-9]* targets missed" $(FINAL_BAD_DIR)/$$fault.check.log || true; \
	  expected=$$([ $$fault = cut ] && echo "ends after" || echo "inverts between"); \
	  grep -q "^check-layout: FAIL chain [0-9]* $$expected" $(FINAL_BAD_DIR)/$$fault.check.log \
	    || { tail -5 $(FINAL_BAD_DIR)/$$fault.check.log; echo "check-layout-final-bad: the check failed for another reason ($$fault)"; exit 1; }; \
	  echo "check-layout-final-bad: the check failed on the broken chain ($$fault), as it must"; \
	done

# Show the check failing on flow settings that break the targets
check-layout-bad: $(LEVEL_DIR)/place.done
	@if LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_NETLIST=$(NETLIST) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_CONFIG=tests/cases/check_layout/bad_config.mk \
	  LAYOUT_TARGETS=flow/$(LEVEL)/layout_targets.tcl \
	  $(pnr_script) scripts/check_layout.tcl; then \
	  echo "check-layout-bad: the check passed a bad input"; exit 1; \
	else \
	  echo "check-layout-bad: the check failed on the bad input, as it must"; \
	fi

# Hand-off views of a hardened level
# Each corner's timing view comes from a session of its own, with the final constraints less their driving cells
# and derates. A driving cell would count into every arc, and the top derates the view's arcs as its own. The
# top reads the GDS beside them.
ABSTRACT_DIR = $(LEVEL_DIR)/abstract
.PHONY: abstract
abstract: $(LEVEL_DIR)/abstract.done

$(KEYS)/abstract.key: $(LEVEL_DIR)/final.done FORCE
	@$(call update_key,$@,$(KEYS)/final.key flow/common/abstract.tcl,$(NUM_CORES))

$(LEVEL_DIR)/abstract.done: $(KEYS)/abstract.key
	@echo "abstract: $(LEVEL)"
	@rm -rf $(ABSTRACT_DIR)
	@mkdir -p $(ABSTRACT_DIR)
	@grep -v "^set_driving_cell\|^set_timing_derate" $(ORFS_RESULTS)/6_final.sdc > $(ABSTRACT_DIR)/views.sdc
	@$(foreach corner,slow fast typical,\
	  LAYOUT_ODB=$(FINAL_ODB) LAYOUT_SDC=$(ABSTRACT_DIR)/views.sdc CORNER=$(corner) CORNER_LIB=$(LIB_$(corner)) \
	  CORNER_RULES=$(RC_$(corner)) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(call timed,abstract-$(corner)) $(pnr_script) flow/common/abstract.tcl > $(ABSTRACT_DIR)/$(corner).log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/$(corner).log; exit 1; }; \
	  grep -h "^abstract:" $(ABSTRACT_DIR)/$(corner).log;)
	@cp $(FINAL_DIR)/$(LEVEL).gds $(ABSTRACT_DIR)/6_final.gds
	@touch $@

# Picture of the placed layout
LAYOUT_UNITS = $(if $(filter match_partition,$(LEVEL)),u_template_input. u_window_shifter. u_match_array. u_match_accumulator.) spare_
.PHONY: picture
picture: $(LEVEL_DIR)/place.done
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(LEVEL_DIR)/placed.png LAYOUT_UNITS="$(LAYOUT_UNITS)" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/common/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || { tail $(LEVEL_DIR)/picture.log; exit 1; }
	@convert $(LEVEL_DIR)/placed.png -resize 480x -colors 16 PNG8:$(LEVEL_DIR)/placed_small.png
	@echo "picture: $(LEVEL_DIR)/placed.png and placed_small.png"

# Picture of the routed layout
.PHONY: picture-final
picture-final: $(LEVEL_DIR)/final.done
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DIR)/$(LEVEL).def LAYOUT_IMAGE=$(LEVEL_DIR)/final.png LAYOUT_WIRES=1 LAYOUT_UNITS=spare_ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/common/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 \
	  || { tail $(LEVEL_DIR)/picture.log; exit 1; }
	@convert $(LEVEL_DIR)/final.png -resize 480x -colors 32 PNG8:$(LEVEL_DIR)/final_small.png
	@echo "picture: $(LEVEL_DIR)/final.png and final_small.png"

# Readable pictures of a routed layout
# Each reads the DEF alone, so no layout stage runs. PICTURE_DEF and PICTURE_NAME name another database of the
# level, such as an ECO's, and the congestion report is marked by default only on the level's own layout. The full
# picture stays in the build folder, and runs/ gets a copy reduced to 32 colours.
PICTURE_NAME ?= $(LEVEL)
PICTURE_DEF ?= $(FINAL_DIR)/$(LEVEL).def
PICTURE_DIR = $(BUILD)/pictures
PICTURE_WIDTH ?= 1600
PICTURE_AREA ?= $(if $(filter lauderet,$(LEVEL)),1040 0 1710 150)
PICTURE_AREA_NAME ?= south_strip
PICTURE_MARKERS ?= $(if $(filter $(FINAL_DIR)/$(LEVEL).def,$(PICTURE_DEF)),$(wildcard $(ORFS_REPORTS)/congestion.rpt))
LAYOUT_NET ?=
PICTURE_NET_NAME ?= $(subst .,_,$(subst [,_,$(subst ],,$(LAYOUT_NET))))
draw_picture = test -f $(PICTURE_DEF) || { echo "picture: no layout at $(PICTURE_DEF)"; exit 1; }; \
  mkdir -p $(PICTURE_DIR); \
  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_IMAGE=$(PICTURE_DIR)/$(1).png LAYOUT_WIRES=1 \
  LAYOUT_WIDTH=$(PICTURE_WIDTH) $(2) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/common/picture.tcl \
  > $(PICTURE_DIR)/$(1).log 2>&1 || { tail $(PICTURE_DIR)/$(1).log; exit 1; }; \
  grep -h "^picture: net\|^picture: [0-9]* markers\|^picture: wrote" $(PICTURE_DIR)/$(1).log; \
  convert $(PICTURE_DIR)/$(1).png -colors 32 PNG8:runs/$(1).png; \
  echo "picture: runs/$(1).png, $$(identify -format '%wx%h' runs/$(1).png), $$(stat -c %s runs/$(1).png) bytes"

# Whole die, with the spare islands in blue
.PHONY: picture-wide picture-area picture-net
picture-wide:
	@$(call draw_picture,$(PICTURE_NAME)_routed_wide,LAYOUT_UNITS=spare_ LAYOUT_UNITS_GROUP=7)

# Close view of a box in microns, with the gcells that the global route leaves over capacity
picture-area:
	@test -n "$(PICTURE_AREA)" || { echo "picture: give PICTURE_AREA as x0 y0 x1 y1 in microns"; exit 1; }
	@$(call draw_picture,$(PICTURE_NAME)_$(PICTURE_AREA_NAME),LAYOUT_AREA="$(PICTURE_AREA)" LAYOUT_MARKERS="$(PICTURE_MARKERS)")

# Close view of one net's route, with its cells
picture-net:
	@test -n "$(LAYOUT_NET)" || { echo "picture: give LAYOUT_NET, the name of one net"; exit 1; }
	@$(call draw_picture,$(PICTURE_NAME)_net_$(PICTURE_NET_NAME),LAYOUT_NET='$(LAYOUT_NET)')

# Worst paths of a sign-off run
# SIGNOFF_NAME names the configuration. A run kept in another folder is given as SIGNOFF_DIR.
SIGNOFF_NAME ?= $(LEVEL)
SIGNOFF_DIR ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
.PHONY: timing-excerpts
timing-excerpts:
	@python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) runs/excerpts $(SIGNOFF_NAME) --slow ss_100C_1v60 --fast ff_n40C_1v95

# Stage times of the last runs
.PHONY: times
times:
	@cat $(STAGE_TIMES)

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(BUILD)/match_partition $(BUILD)/lauderet

-include scripts/checks.mk
-include formal/formal.mk

# Hold the routed layout to the flow's pass criteria
# Negative slack, router rule violations and global-route overflow pass only where signoff/pending lists them.
.PHONY: check-flow check-flow-bad
ROUTE_OVERFLOW_LOG = $(ORFS_WORK)/logs/sky130hd/$(LEVEL)/base/5_1_grt.log
check-flow: $(LEVEL_DIR)/final.done
	@LEVEL=$(LEVEL) SLACK_CONFIG=$(LEVEL)$(if $(filter 125,$(LAYOUT_GRADE)),_c) TIMING_DIR=$(LEVEL_DIR) \
	  ROUTE_DRC_REPORT=$(ORFS_REPORTS)/5_route_drc.rpt LAYOUT_ODB=$(FINAL_ODB) \
	  ROUTE_LOG=$(ROUTE_OVERFLOW_LOG) ROUTE_LOG_READER=$(ROUTE_LOG_READER) \
	  $(pnr_script) scripts/check_flow.tcl

# Show the check failing on a timing report with negative slack and a rule violation
check-flow-bad: $(LEVEL_DIR)/final.done
	@if LEVEL=$(LEVEL) TIMING_DIR=tests/cases/check_flow ROUTE_DRC_REPORT=tests/cases/check_flow/5_route_drc.rpt \
	  ROUTE_LOG=$(ROUTE_BAD_LOG) ROUTE_LOG_READER=$(ROUTE_LOG_READER) \
	  LAYOUT_ODB=$(FINAL_ODB) $(pnr_script) scripts/check_flow.tcl; then \
	  echo "check-flow-bad: the check passed a bad input"; exit 1; \
	else \
	  echo "check-flow-bad: the check failed on the bad input, as it must"; \
	fi

# Project test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of both levels at both grades
# Each grade's partition goes first, because its top's levels check reads the partition's own run of that grade.
# Only SIGNOFF PASS counts: an open or failed run fails the target. A release run adds SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
GRADE_SUFFIX = $(if $(filter 125,$(GRADE)),_c,)
PARTITION_CONFIG = match_partition$(GRADE_SUFFIX)
TOP_CONFIG = lauderet$(GRADE_SUFFIX)
# A configuration that signoff/pending holds rows of is open: it runs without the release bars, which allow nothing
# open, and the target passes on SIGNOFF OPEN, in which every failure is a listed row. It is not signed off.
open_config = $(shell grep -q '^$(1):' signoff/pending && echo open)
run_signoff = signoff run $(1) -j $(SIGNOFF_JOBS) $(if $(call open_config,$(2)),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS)) \
  2>&1 | tee $(BUILD)/signoff_$(2).log; \
  grep -q "^SIGNOFF PASS$(if $(call open_config,$(2)),\|^SIGNOFF OPEN)" $(BUILD)/signoff_$(2).log \
    || { echo "signoff: $(2) is not signed off"; exit 1; }; \
  $(if $(call open_config,$(2)),echo "signoff: $(2) is open and its rows stand in signoff/pending",true)

# Digest of everything that a grade's partition sign-off judges and the top reads of it
# The top's levels check needs the partition's own run of its grade to have passed on the same GDS. The stamp
# keeps this digest from that run's last pass, so a GDS, view, netlist, RTL or bench written again since then, even
# with the same layout, has the partition signed off again before any top of that grade.
PARTITION_SIGNOFF_STAMP = $(BUILD)/signoff/$(PARTITION_CONFIG).signed
PARTITION_SIGNED_GDS ?= $(BUILD)/match_partition/final/match_partition.gds
PARTITION_SIGNOFF_INPUTS = $(PARTITION_SIGNED_GDS) $(BUILD)/match_partition/final/match_partition.def \
  $(BUILD)/match_partition/final/match_partition.v $(BUILD)/synth/match_partition/match_partition.v \
  $(BUILD)/views/match_partition.lef $(BUILD)/match_partition/abstract/match_partition_slow.lib \
  $(BUILD)/match_partition/abstract/match_partition_typical.lib $(BUILD)/match_partition/abstract/match_partition_fast.lib \
  signoff/$(PARTITION_CONFIG).toml signoff/$(PARTITION_CONFIG).limits.toml signoff/match_partition.common.toml \
  signoff/match_partition.power.toml designs/$(PARTITION_CONFIG).json constraints/match_partition/grade_$(GRADE).sdc \
  constraints/match_partition/func.sdc constraints/match_partition/shift.sdc
partition_signoff_digest = { sha256sum $(PARTITION_SIGNOFF_INPUTS) $$(python3 -c 'import json; design = json.load(open("designs/$(PARTITION_CONFIG).json")); print(" ".join(design["files"] + design["bench"]["files"]))') tests/cases/*.hex; \
  echo '$(SIGNOFF_FLAGS)'; } | sha256sum | cut -d ' ' -f 1

# Sign off the partition at one grade unless its last passing run judged exactly these files
.PHONY: signoff-partition
signoff-partition:
	$(if $(SIGNOFF_BUILT),@true,$(MAKE) final abstract LEVEL=match_partition)
	@digest=$$($(partition_signoff_digest)) || { echo "signoff: cannot read the partition's files"; exit 1; }; \
	if [ -f $(PARTITION_SIGNOFF_STAMP) ] && [ "$$(cat $(PARTITION_SIGNOFF_STAMP))" = "$$digest" ]; then \
	  echo "signoff: $(PARTITION_CONFIG) passed on these files already (digest $${digest:0:12})"; exit 0; \
	fi; \
	rm -f $(PARTITION_SIGNOFF_STAMP); \
	$(call run_signoff,signoff/$(PARTITION_CONFIG).toml,$(PARTITION_CONFIG)); \
	after=$$($(partition_signoff_digest)); \
	test "$$after" = "$$digest" || { echo "signoff: the partition's files changed during its sign-off"; exit 1; }; \
	echo "$$digest" > $(PARTITION_SIGNOFF_STAMP); \
	echo "signoff: $(PARTITION_CONFIG) signed off, digest $${digest:0:12}"

# Hold a top's sign-off to the partition's sign-off of the same grade on the files that it reads
.PHONY: check-partition-signed check-partition-signed-bad
check-partition-signed:
	@digest=$$($(partition_signoff_digest)) || { echo "signoff: cannot read the partition's files"; exit 1; }; \
	test -f $(PARTITION_SIGNOFF_STAMP) || { echo "signoff: $(PARTITION_CONFIG) has no passing sign-off"; exit 1; }; \
	test "$$(cat $(PARTITION_SIGNOFF_STAMP))" = "$$digest" \
	  || { echo "signoff: the partition's files changed since the sign-off of $(PARTITION_CONFIG) (digest $${digest:0:12})"; exit 1; }; \
	echo "signoff: the top reads the partition files that passed $(PARTITION_CONFIG) (digest $${digest:0:12})"

# Show the hold failing on a partition GDS that differs from the signed-off one by one byte at its end
PARTITION_SIGNED_BAD_DIR = $(BUILD)/checks/partition_signed_bad
check-partition-signed-bad: check-partition-signed
	@mkdir -p $(PARTITION_SIGNED_BAD_DIR)
	@cp $(PARTITION_SIGNED_GDS) $(PARTITION_SIGNED_BAD_DIR)/match_partition.gds
	@printf '\0' >> $(PARTITION_SIGNED_BAD_DIR)/match_partition.gds
	@if $(MAKE) --no-print-directory check-partition-signed GRADE=$(GRADE) PARTITION_SIGNED_GDS=$(PARTITION_SIGNED_BAD_DIR)/match_partition.gds \
	  > $(PARTITION_SIGNED_BAD_DIR)/check.log 2>&1; then \
	  echo "check-partition-signed-bad: the hold passed a changed GDS"; exit 1; \
	fi
	@grep -q "^signoff: the partition's files changed since the sign-off" $(PARTITION_SIGNED_BAD_DIR)/check.log \
	  || { cat $(PARTITION_SIGNED_BAD_DIR)/check.log; echo "check-partition-signed-bad: the hold failed for another reason"; exit 1; }
	@echo "check-partition-signed-bad: the hold failed on the changed GDS, as it must"

# Sign off the top at one grade, behind the partition's sign-off of that grade on the GDS that it reads
.PHONY: signoff-lauderet
signoff-lauderet:
	$(if $(SIGNOFF_BUILT),@true,$(MAKE) final LEVEL=lauderet)
	$(MAKE) signoff-partition GRADE=$(GRADE)
	@$(MAKE) --no-print-directory check-partition-signed GRADE=$(GRADE)
	@$(call run_signoff,signoff/$(TOP_CONFIG).toml,$(TOP_CONFIG))

# Both levels once, signed off at both grades with every companion check
# The two grades judge the same files into folders of their own, so they run side by side.
.PHONY: signoff signoff-grade-125 signoff-grade-110
signoff:
	$(MAKE) final abstract LEVEL=match_partition
	$(MAKE) final LEVEL=lauderet
	$(MAKE) -j 2 signoff-grade-125 signoff-grade-110
	$(MAKE) checks
	$(MAKE) cell-groups
	$(MAKE) timing-correlation LEVEL=match_partition GRADE=125
	$(MAKE) timing-correlation LEVEL=lauderet GRADE=125
	$(MAKE) timing-correlation LEVEL=match_partition GRADE=110
	$(MAKE) timing-correlation LEVEL=lauderet GRADE=110

# Each grade's partition, then its top, then the checks of that grade, on the levels that signoff has built
signoff-grade-125 signoff-grade-110: signoff-grade-%:
	$(MAKE) signoff-partition GRADE=$* SIGNOFF_BUILT=1
	$(MAKE) signoff-lauderet GRADE=$* SIGNOFF_BUILT=1
	$(MAKE) checks-grade GRADE=$*

# Hand-off views of both levels for chip assembly
# Each level gets its GDS, LEF, netlist, SPEF for each corner and pin order once, and for each grade its
# constraints by mode and its Liberty for each corner. The timing views are written one corner a session, the
# top's with the SRAM and partition views loaded, from the grade's functional constraints less the driving cells
# and the overall derates. The SRAM derates stay, since the view's arcs through the SRAMs rest on them.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_GRADES := 125 110
handoff_odb = $(BUILD)/$(1)/orfs/results/sky130hd/$(1)/base/6_final.odb
handoff_macro_libs = $(if $(filter lauderet,$(1)),$(SRAM_LIB) $(BUILD)/match_partition/abstract/match_partition_$(2).lib)
handoff_pin_lefs = $(if $(filter lauderet,$(1)),$(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/match_partition.lef)
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(HANDOFF_DIR)/$(1)/ && \
  $(foreach grade,$(HANDOFF_GRADES),mkdir -p $(HANDOFF_DIR)/$(1)/grade_$(grade) && \
  $(call join_grade_sdc,$(grade),$(1),func) && $(call join_grade_sdc,$(grade),$(1),shift) && \
  cp $(call grade_sdc,$(grade),$(1),func) $(call grade_sdc,$(grade),$(1),shift) $(HANDOFF_DIR)/$(1)/grade_$(grade)/ && \
  grep -v "^set_driving_cell" $(call grade_sdc,$(grade),$(1),func) | grep -v "^set_timing_derate[^[]*$$" \
    > $(HANDOFF_DIR)/$(1)/grade_$(grade)/views.sdc && \
  $(foreach corner,slow fast typical,\
  DESIGN=$(1) LAYOUT_ODB=$(call handoff_odb,$(1)) LAYOUT_SDC=$(HANDOFF_DIR)/$(1)/grade_$(grade)/views.sdc CORNER=$(corner) \
  CORNER_LIB=$(LIB_$(corner)) CORNER_RULES=$(RC_$(corner)) CORNER_MACRO_LIBS="$(call handoff_macro_libs,$(1),$(corner))" \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/grade_$(grade) $(pnr_script) scripts/handoff_views.tcl \
  > $(HANDOFF_DIR)/$(1)/grade_$(grade)/$(corner).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/$(1)/grade_$(grade)/$(corner).log; exit 1; }; \
  grep -h "^handoff:" $(HANDOFF_DIR)/$(1)/grade_$(grade)/$(corner).log | sed "s|^handoff:|handoff: $(1) grade $(grade),|";) \
  mv $(HANDOFF_DIR)/$(1)/grade_$(grade)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef && \
  mv $(HANDOFF_DIR)/$(1)/grade_$(grade)/$(1)_*.spef $(HANDOFF_DIR)/$(1)/ && ) \
  PIN_LEFS="$(call handoff_pin_lefs,$(1))" PIN_DEF=$(BUILD)/$(1)/final/$(1).def PIN_OUTPUT=$(HANDOFF_DIR)/$(1)/pin_order.txt \
  $(pnr_script) scripts/pin_order.tcl > $(HANDOFF_DIR)/$(1)/pin_order.log 2>&1 \
  || { tail $(HANDOFF_DIR)/$(1)/pin_order.log; exit 1; }; \
  cmp -s $(HANDOFF_DIR)/$(1)/pin_order.txt doc/$(1)_pin_order.txt \
  || { diff $(HANDOFF_DIR)/$(1)/pin_order.txt doc/$(1)_pin_order.txt | head; \
       echo "handoff: FAIL the pin order of $(1) differs from doc/$(1)_pin_order.txt"; exit 1; }; \
  echo "handoff: $(1) pin order equals doc/$(1)_pin_order.txt, revision B's"

.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory abstract LEVEL=match_partition
	@$(MAKE) --no-print-directory final LEVEL=lauderet
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@$(call handoff_level,match_partition)
	@$(call handoff_level,lauderet)
	@echo "handoff: views of the partition and the top, at both grades, in $(HANDOFF_DIR)"
