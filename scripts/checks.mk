# Companion checks of sign-off

CHECKS_DIR := $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
CHECK_CELLS := $(CHECK_KIT)/sky130_fd_sc_hd/verilog
CHECK_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_SRAM_LEF := $(CHECK_KIT)/sky130_sram_macros/lef/$(CHECK_SRAM).lef
CHECK_SRAM_LIB := $(CHECK_KIT)/sky130_sram_macros/lib/$(CHECK_SRAM)_TT_1p8V_25C.lib
CHECK_SRAM_MODEL := $(CHECKS_DIR)/models/$(CHECK_SRAM).v
CHECK_PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3

# Layouts of both levels
PARTITION_BUILD := $(BUILD)/match_partition
PARTITION_NETLIST := $(PARTITION_BUILD)/final/match_partition.v
PARTITION_DEF := $(PARTITION_BUILD)/final/match_partition.def
PARTITION_CHAINS := $(PARTITION_BUILD)/orfs/reports/sky130hd/match_partition/base/scan_chains.txt
PARTITION_LEF := $(PARTITION_BUILD)/abstract/match_partition.lef
PARTITION_ODB := $(PARTITION_BUILD)/orfs/results/sky130hd/match_partition/base/6_final.odb
TOP_BUILD := $(BUILD)/lauderet
TOP_CHAINS := $(TOP_BUILD)/orfs/reports/sky130hd/lauderet/base/scan_chains.txt
CHECK_TOP_NAME := lauderet
CHECK_TOP_REPORT = $(BUILD)/signoff/$(TOP_CONFIG)/report.json
CHECK_PARTITION_REPORT = $(BUILD)/signoff/$(PARTITION_CONFIG)/report.json
CHECK_TOP_ODB := $(TOP_BUILD)/orfs/results/sky130hd/lauderet/base/6_final.odb
CHECK_TOP_RTL_DIR := rtl
CHECK_TOP_SYNTH := $(BUILD)/synth/lauderet/lauderet.v
TOP_NETLIST := $(TOP_BUILD)/final/lauderet.v
TOP_SPARES := $(BUILD)/lauderet/orfs/reports/sky130hd/lauderet/base/spare_islands.txt
TOP_DEF := $(TOP_BUILD)/final/lauderet.def

.PHONY: checks checks-partition check-scan check-scan-partition check-scan-top check-reset check-flat \
  check-flat-partition check-ir check-final-layout check-final-layout-partition check-final-layout-top
checks: check-power-sources check-pin-order check-scan check-reset check-final-layout check-chains-final spares

# Run what depends on the grade: flat timing, the summed drop of the grade's sign-off runs and the SRAM reads
.PHONY: checks-grade
checks-grade: check-flat check-ir sram-margin

# Run what the partition alone can show
checks-partition: check-scan-partition check-reset check-flat-partition check-final-layout-partition

# Quiet the kit's SRAM model in a copy outside the repository
$(CHECK_SRAM_MODEL): $(CHECK_KIT)/sky130_sram_macros/verilog/$(CHECK_SRAM).v
	@mkdir -p $(dir $@)
	@sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# List the sources of a gate-level run: words are the folder, the extra defines and the design files
check_sources = mkdir -p $(1) && printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=\#0' $(2) $(CHECK_CELLS)/primitives.v \
  $(CHECK_CELLS)/sky130_fd_sc_hd.v $(CHECK_SRAM_MODEL) $(3) > $(1)/files.f

# Scan shift through every chain
# Words: the run's name, the level, its netlists, its defines and the chain reports (the top's with the
# partition's and the spare islands' report).
scan_shift = echo "scan: $(2), run $(1)"; \
  $(call check_sources,$(CHECKS_DIR)/scan/$(1),$(4),$(3) scripts/scan_shift_tb.sv); \
  rm -f $(CHECKS_DIR)/scan/$(1)/lengths.f; \
  status=0; tclsh scripts/scan_lengths.tcl $(2) $(5) $(CHECKS_DIR)/scan/$(1)/lengths.f $(6) $(7) || status=1; \
  test -s $(CHECKS_DIR)/scan/$(1)/lengths.f || exit 1; \
  $(call check_simulate,$(CHECKS_DIR)/scan/$(1)/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/$(1)/lengths.f,$(CHECKS_DIR)/scan/$(1)/shift.log) \
    || status=1; \
  grep -h "^scan:\|ERROR" $(CHECKS_DIR)/scan/$(1)/shift.log || true; \
  grep -q "^scan: PASS" $(CHECKS_DIR)/scan/$(1)/shift.log && exit $$status; \
  echo "scan: run $(1) failed, see $(CHECKS_DIR)/scan/$(1)/shift.log"; exit 1

check-scan: check-scan-partition check-scan-top

check-scan-partition: $(CHECK_SRAM_MODEL)
	@$(call scan_shift,match_partition,match_partition,$(PARTITION_NETLIST),,$(PARTITION_CHAINS))

check-scan-top: $(CHECK_SRAM_MODEL)
	@$(call scan_shift,lauderet,lauderet,$(PARTITION_NETLIST) $(TOP_NETLIST),-DTOP_LEVEL,$(TOP_CHAINS),$(PARTITION_CHAINS),$(TOP_SPARES))

# Control outputs after reset, in four states
# Words: the run's name and its design files.
reset_unknowns = echo "reset: $(1)"; \
  $(call check_sources,$(CHECKS_DIR)/reset/$(1),,$(2) scripts/reset_unknowns_tb.sv); \
  : > $(CHECKS_DIR)/reset/$(1)/plusargs.f; \
  status=0; \
  $(call check_simulate,$(CHECKS_DIR)/reset/$(1)/files.f,reset_unknowns_tb,$(CHECKS_DIR)/reset/$(1)/plusargs.f,$(CHECKS_DIR)/reset/$(1)/run.log) \
    || status=1; \
  grep -h "^reset:\|ERROR" $(CHECKS_DIR)/reset/$(1)/run.log || true; \
  grep -q "^reset: PASS" $(CHECKS_DIR)/reset/$(1)/run.log && exit $$status; \
  echo "reset: $(1) failed, see $(CHECKS_DIR)/reset/$(1)/run.log"; exit 1

CHECK_RTL = $(CHECK_TOP_RTL_DIR)/lauderet_pkg.sv \
  $(filter-out $(CHECK_TOP_RTL_DIR)/lauderet_pkg.sv,$(sort $(wildcard $(CHECK_TOP_RTL_DIR)/*.sv)))

check-reset: $(CHECK_SRAM_MODEL)
	@$(call reset_unknowns,rtl,$(CHECK_RTL))
	@$(call reset_unknowns,synth,$(BUILD)/synth/match_partition/match_partition.v $(CHECK_TOP_SYNTH))

# Flat timing, clock tree and neighbour ports
# Words: the mode, the corner, the level, its SDC folder, and the clock and neighbour limits as environment words.
# Every session runs before the verdict.
FLAT_NETLISTS_lauderet := $(PARTITION_NETLIST) $(TOP_NETLIST)
FLAT_SPEF_lauderet := $(TOP_BUILD)/final
FLAT_BLOCKS_lauderet := $(CHECK_PARTITIONS)
FLAT_NETLISTS_match_partition := $(PARTITION_NETLIST)
FLAT_SPEF_match_partition := $(PARTITION_BUILD)/final
FLAT_BLOCKS_match_partition :=
flat_log = $(FLAT_DIR)/$(notdir $(4))_$(1)_$(2).log
flat_session = MODE=$(1) CORNER=$(2) CORNER_LIB=$(LIB_$(2)) FLAT_TOP=$(3) FLAT_NETLISTS="$(FLAT_NETLISTS_$(3))" \
  FLAT_SPEF=$(FLAT_SPEF_$(3))_$(2).spef FLAT_BLOCK_INSTANCES="$(FLAT_BLOCKS_$(3))" \
  FLAT_BLOCK_SPEF=$(PARTITION_BUILD)/final_$(2).spef FLAT_SDC=$(4)/$(1).sdc \
  FLAT_MACRO_LEFS="$(CHECK_SRAM_LEF)" FLAT_MACRO_LIBS="$(CHECK_SRAM_LIB)" FLAT_PENDING=signoff/pending FLAT_GRADE=$(GRADE) $(5) \
  $(pnr_script) scripts/flat_timing.tcl > $(flat_log) 2>&1 || status=1; \
  grep -h "^flat:" $(flat_log) || true; \
  grep -q "^flat: all figures met" $(flat_log) || status=1;
CHECK_CLOCK_LIMITS := CLOCK_INSERTION_NS=6.5 CLOCK_SKEW_NS=0.5

# Constraints of the checked grade, both modes joined with the grade's file
grade_dir = $(BUILD)/constraints/grade_$(GRADE)/$(1)
join_grade_modes = $(call join_grade_sdc,$(GRADE),$(1),func) && $(call join_grade_sdc,$(GRADE),$(1),shift)

# Clock the neighbours 6.5 ns late at the slow corner
# The chip's tree is balanced to this figure at the slow corner. At the fast corner it is scaled by the block's
# own mean insertion there and at the slow corner, since both trees are built of the same cells.
FLAT_DIR = $(CHECKS_DIR)/flat/grade_$(GRADE)
CHECK_CLOCK_MEAN = $(FLAT_DIR)/clock_mean_slow.txt
CHECK_NEIGHBOUR_slow = NEIGHBOUR_LATENCY_NS=6.5 CLOCK_MEAN_FILE=$(CHECK_CLOCK_MEAN)
CHECK_NEIGHBOUR_fast = NEIGHBOUR_LATENCY_NS=6.5 NEIGHBOUR_SLOW_MEAN_FILE=$(CHECK_CLOCK_MEAN)
CHECK_CLOCK_ARRIVALS = $(FLAT_DIR)/clock_arrivals_slow.txt

check-flat:
	@mkdir -p $(FLAT_DIR)
	@$(call join_grade_modes,lauderet)
	@rm -f $(CHECK_CLOCK_MEAN)
	@status=0; \
	$(call flat_session,func,slow,lauderet,$(call grade_dir,lauderet),$(CHECK_CLOCK_LIMITS) $(CHECK_NEIGHBOUR_slow) \
	  CLOCK_ARRIVALS_FILE=$(CHECK_CLOCK_ARRIVALS)) \
	$(call flat_session,func,fast,lauderet,$(call grade_dir,lauderet),$(CHECK_CLOCK_LIMITS) $(CHECK_NEIGHBOUR_fast)) \
	$(call flat_session,shift,slow,lauderet,$(call grade_dir,lauderet),) \
	$(call flat_session,shift,fast,lauderet,$(call grade_dir,lauderet),) \
	exit $$status

# Clock arrival at every pin through both levels, slow corner
.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(FLAT_DIR)
	@$(call join_grade_modes,lauderet)
	@status=0; \
	$(call flat_session,func,slow,lauderet,$(call grade_dir,lauderet),$(CHECK_CLOCK_LIMITS) CLOCK_ARRIVALS_FILE=$(CHECK_CLOCK_ARRIVALS)) \
	exit $$status

# Time the partition alone with the same script
check-flat-partition:
	@mkdir -p $(FLAT_DIR)
	@$(call join_grade_modes,match_partition)
	@status=0; \
	$(call flat_session,func,slow,match_partition,$(call grade_dir,match_partition),$(CHECK_CLOCK_LIMITS)) \
	$(call flat_session,func,fast,match_partition,$(call grade_dir,match_partition),) \
	$(call flat_session,shift,slow,match_partition,$(call grade_dir,match_partition),) \
	$(call flat_session,shift,fast,match_partition,$(call grade_dir,match_partition),) \
	exit $$status

# Static IR drop of both levels added at each partition, and supply current against the technology's limits
# The drop limit of 3% a rail is shared as 2.0% for the top and 1.0% for the partition. Sign-off analyses the drop
# at the typical corner, whose supply is 1.80 V.
ir_sum = IR_LIMIT_PCT=3.0 IR_TOP_SHARE_PCT=2.0 IR_PARTITION_SHARE_PCT=1.0 IR_SUPPLY_VOLTS=1.80 IR_PARTITIONS="$(CHECK_PARTITIONS)" \
  IR_TOP_REPORT=$(1) IR_PARTITION_REPORT=$(2) tclsh scripts/ir_sum.tcl
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ir_current = LAYOUT_ODB=$(1) TECH_LEF=$(3) CURRENT_FILES="$(wildcard $(dir $(2))ir/*.current.csv)" \
  $(pnr_script) scripts/ir_current.tcl > $(CHECKS_DIR)/ir/$(4).log 2>&1 || status=1; \
  grep -h "^current:" $(CHECKS_DIR)/ir/$(4).log || tail -5 $(CHECKS_DIR)/ir/$(4).log

# Pin order of the top database against the committed one
# Revision B keeps every pin, so its database must give the pin order that the integration notes hand over.
.PHONY: check-pin-order
check-pin-order:
	@mkdir -p $(CHECKS_DIR)/pins
	@PIN_LEFS="$(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/match_partition.lef" \
	  PIN_DEF=$(TOP_DEF) PIN_OUTPUT=$(CHECKS_DIR)/pins/lauderet_pin_order.txt \
	  $(pnr_script) scripts/pin_order.tcl > $(CHECKS_DIR)/pins/pin_order.log 2>&1 \
	  || { tail $(CHECKS_DIR)/pins/pin_order.log; exit 1; }
	@cmp -s $(CHECKS_DIR)/pins/lauderet_pin_order.txt doc/lauderet_pin_order.txt \
	  || { diff $(CHECKS_DIR)/pins/lauderet_pin_order.txt doc/lauderet_pin_order.txt | head; \
	       echo "pins: FAIL the pin order of $(TOP_DEF) differs from doc/lauderet_pin_order.txt"; exit 1; }
	@echo "pins: the pin order of $(TOP_DEF) equals doc/lauderet_pin_order.txt"

# Read margin of the SRAMs' port 1 at the slow corner, under the SRAM derates
.PHONY: sram-margin
sram-margin:
	@mkdir -p $(CHECKS_DIR)/margin
	@$(call join_grade_modes,lauderet)
	@MARGIN_LIBS="$(LIB_slow) $(SRAM_LIB) $(PARTITION_BUILD)/abstract/match_partition_slow.lib" LAYOUT_ODB=$(CHECK_TOP_ODB) \
	  LAYOUT_SDC=$(call grade_sdc,$(GRADE),lauderet,func) LAYOUT_SPEF=$(TOP_BUILD)/final_slow.spef \
	  $(pnr_script) scripts/sram_read_margin.tcl > $(CHECKS_DIR)/margin/margin.log 2>&1 \
	  || { tail $(CHECKS_DIR)/margin/margin.log; exit 1; }
	@grep -h "^margin:" $(CHECKS_DIR)/margin/margin.log

# Feed points of both levels, from the top's final grid
# The sign-off configurations include the written files, so a grid that moves its strap ends or via points
# fails here until they are written again.
power_sources = LAYOUT_ODB=$(1) FEED_PARTITION=match_partition TOP_SOURCES=$(2)/lauderet.power.toml \
  PARTITION_SOURCES=$(2)/match_partition.power.toml $(pnr_script) scripts/power_sources.tcl

.PHONY: power-sources check-power-sources
power-sources:
	@$(call power_sources,$(TOP_BUILD)/orfs/results/sky130hd/lauderet/base/6_final.odb,signoff) | grep "^sources:"

check-power-sources:
	@mkdir -p $(CHECKS_DIR)/sources
	@$(call power_sources,$(CHECK_TOP_ODB),$(CHECKS_DIR)/sources) > $(CHECKS_DIR)/sources/sources.log 2>&1 \
	  || { grep "^sources:" $(CHECKS_DIR)/sources/sources.log; tail -3 $(CHECKS_DIR)/sources/sources.log; exit 1; }
	@grep "^sources:" $(CHECKS_DIR)/sources/sources.log
	@for file in lauderet.power.toml match_partition.power.toml; do \
	  cmp -s $(CHECKS_DIR)/sources/$$file signoff/$$file \
	    || { echo "sources: FAIL signoff/$$file differs from the grid of $(CHECK_TOP_ODB); run make power-sources"; exit 1; }; \
	done
	@echo "sources: both levels' feed points match the grid"

check-ir:
	@mkdir -p $(CHECKS_DIR)/ir
	@status=0; \
	$(call ir_sum,$(CHECK_TOP_REPORT),$(CHECK_PARTITION_REPORT)) || status=1; \
	$(call ir_current,$(CHECK_TOP_ODB),$(CHECK_TOP_REPORT),$(CHECK_TECH_LEF),$(TOP_CONFIG)_current); \
	$(call ir_current,$(PARTITION_ODB),$(CHECK_PARTITION_REPORT),$(CHECK_TECH_LEF),$(PARTITION_CONFIG)_current); \
	exit $$status

# Utilization, channels, pins and layers of the final layouts
final_layout = status=0; LAYOUT_DEF=$(1) LAYOUT_TARGETS=$(2) LAYOUT_LEFS="$(3)" LAYOUT_PENDING=signoff/pending $(4) \
  $(pnr_script) scripts/check_final_layout.tcl > $(CHECKS_DIR)/layout/$(notdir $(1)).log 2>&1 || status=$$?; \
  grep -h "^final-layout:" $(CHECKS_DIR)/layout/$(notdir $(1)).log || tail -5 $(CHECKS_DIR)/layout/$(notdir $(1)).log; \
  exit $$status

check-final-layout: check-final-layout-partition check-final-layout-top

check-final-layout-partition:
	@mkdir -p $(CHECKS_DIR)/layout
	@$(call final_layout,$(PARTITION_DEF),flow/match_partition/layout_targets.tcl,)

check-final-layout-top:
	@mkdir -p $(CHECKS_DIR)/layout
	@$(call final_layout,$(TOP_DEF),scripts/lauderet_layout_targets.tcl,$(CHECK_SRAM_LEF) $(PARTITION_LEF))

# Scan chains and layout targets of the top's routed layout
.PHONY: check-chains-final
check-chains-final:
	@$(MAKE) --no-print-directory check-layout-final LEVEL=lauderet FINAL_LAYOUT_DEF=$(TOP_DEF)

# Show each check failing on a bad input
# Each bad input is applied to a copy, and the target passes only when the check fails on it.
CASES := tests/cases
expect_failure = if ( $(1) ); then echo "$(2): the check passed a bad input"; exit 1; \
  else echo "$(2): the check failed on the bad input, as it must"; fi

.PHONY: checks-bad check-scan-bad check-reset-bad check-flat-bad check-flat-listed-bad check-ir-bad check-final-layout-bad \
  check-final-layout-listed-bad
checks-bad: check-scan-bad check-reset-bad check-flat-bad check-ir-bad check-final-layout-bad spares-bad

check-scan-bad: $(CHECK_SRAM_MODEL)
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f $(CASES)/scan_shift/broken_chain.sed $(PARTITION_NETLIST) > $(CHECKS_DIR)/bad/match_partition.v
	@$(call expect_failure,$(call scan_shift,bad,match_partition,$(CHECKS_DIR)/bad/match_partition.v,,$(PARTITION_CHAINS)),check-scan-bad)

check-reset-bad: $(CHECK_SRAM_MODEL)
	@mkdir -p $(CHECKS_DIR)/bad/rtl
	@cp $(CHECK_RTL) $(CHECKS_DIR)/bad/rtl/
	@sed -i -f $(CASES)/reset_unknowns/open_partition_reset.sed $(CHECKS_DIR)/bad/rtl/lauderet.sv
	@$(call expect_failure,$(call reset_unknowns,bad,$(addprefix $(CHECKS_DIR)/bad/,$(CHECK_RTL))),check-reset-bad)

# Show a listed miss failing once its figure differs from the pending list's
# The copy of the list gives every flat row of the grade another value, so each listed figure must fail again.
check-flat-listed-bad:
	@mkdir -p $(FLAT_DIR) $(CHECKS_DIR)/bad
	@$(call join_grade_modes,lauderet)
	@sed -E 's/^(flat:[^:]+:[^:]+:)([-0-9.]+)/\1999/' signoff/pending > $(CHECKS_DIR)/bad/pending
	@! cmp -s signoff/pending $(CHECKS_DIR)/bad/pending || { echo "check-flat-listed-bad: no listed row to change"; exit 1; }
	@$(call expect_failure,status=0; \
	  $(call flat_session,func,slow,lauderet,$(call grade_dir,lauderet),$(CHECK_CLOCK_LIMITS) FLAT_PENDING=$(CHECKS_DIR)/bad/pending) \
	  exit $$status,check-flat-listed-bad)

check-flat-bad:
	@mkdir -p $(FLAT_DIR)
	@$(call expect_failure,status=0; \
	  $(call flat_session,func,slow,match_partition,$(CASES)/flat_timing,$(CHECK_CLOCK_LIMITS)) exit $$status,check-flat-bad)

check-ir-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECKS_DIR)/ir
	@$(call expect_failure,$(call ir_sum,$(CASES)/ir_sum/top/report.json,$(CASES)/ir_sum/partition/report.json),check-ir-bad)
	@sed -f $(CASES)/ir_current/low_limits.sed $(CHECK_TECH_LEF) > $(CHECKS_DIR)/bad/low_limits.tlef
	@$(call expect_failure,status=0; $(call ir_current,$(CHECK_TOP_ODB),$(CHECK_TOP_REPORT),$(CHECKS_DIR)/bad/low_limits.tlef,bad_current); exit $$status,check-ir-bad)

# Show a listed miss failing once its figure differs from the pending list's
check-final-layout-listed-bad:
	@mkdir -p $(CHECKS_DIR)/layout $(CHECKS_DIR)/bad
	@sed -E 's/^(layout:[^:]+:[^:]+:)([-0-9.]+)/\1999/' signoff/pending > $(CHECKS_DIR)/bad/layout_pending
	@! cmp -s signoff/pending $(CHECKS_DIR)/bad/layout_pending || { echo "check-final-layout-listed-bad: no listed row to change"; exit 1; }
	@cp $(PARTITION_DEF) $(CHECKS_DIR)/bad/match_partition_listed.def
	@$(call expect_failure,$(call final_layout,$(CHECKS_DIR)/bad/match_partition_listed.def,flow/match_partition/layout_targets.tcl,,LAYOUT_PENDING=$(CHECKS_DIR)/bad/layout_pending),check-final-layout-listed-bad)

check-final-layout-bad:
	@mkdir -p $(CHECKS_DIR)/layout $(CHECKS_DIR)/bad
	@sed -f $(CASES)/final_layout/pin_on_met5.sed $(PARTITION_DEF) > $(CHECKS_DIR)/bad/match_partition_bad.def
	@$(call expect_failure,$(call final_layout,$(CHECKS_DIR)/bad/match_partition_bad.def,flow/match_partition/layout_targets.tcl,),check-final-layout-bad)

# Spare cells of both levels' final layouts
# Every logic cell must have an island's centre within the specification's 150 um.
SPARES_DIR := $(CHECKS_DIR)/spares
spare_check = SPARE_DEF=$(1) SPARE_LEFS="$(2)" SPARE_REACH_UM=150 SPARE_TABLE=$(SPARES_DIR)/$(3)_cells.txt \
  SPARE_ISLANDS_FILE=$(SPARES_DIR)/$(3)_islands.txt $(pnr_script) scripts/check_spares.tcl > $(SPARES_DIR)/$(3).log 2>&1 \
  || status=1; grep -h "^spares:" $(SPARES_DIR)/$(3).log || tail -5 $(SPARES_DIR)/$(3).log;

.PHONY: spares spares-bad
spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	$(call spare_check,$(PARTITION_DEF),,match_partition) \
	$(call spare_check,$(TOP_DEF),$(CHECK_SRAM_LEF) $(PARTITION_LEF),lauderet) \
	exit $$status

# Show the check failing on the partition's final layout with its islands removed
spares-bad:
	@mkdir -p $(SPARES_DIR)
	@LAYOUT_ODB=$(PARTITION_ODB) LAYOUT_DEF=$(SPARES_DIR)/without_islands.def \
	  $(pnr_script) $(CASES)/spares/remove_islands.tcl > $(SPARES_DIR)/without_islands_def.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/without_islands_def.log; exit 1; }
	@grep -h "^spares-bad:" $(SPARES_DIR)/without_islands_def.log
	@$(call expect_failure,status=0; $(call spare_check,$(SPARES_DIR)/without_islands.def,,without_islands) exit $$status,spares-bad)

# Cells of both levels' final layouts by group
# Spares are counted apart from the logic, as the specification counts them. Repair cells are split by kind, each
# traced to the nets it serves, and held to what each repair step's log lines say it inserted.
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CHECK_SRAM_LEF) $(PARTITION_LEF)
cell_groups = python3 scripts/cell_groups.py $(1) $(2) $(3) $(addprefix --lef ,$(CELL_LEFS)) --logs $(4) \
  --log-lines $(REPAIR_LOG_LINES)
.PHONY: cell-groups cell-groups-bad
cell-groups:
	@$(call cell_groups,match_partition,$(PARTITION_DEF),$(BUILD)/synth/match_partition/match_partition.v,$(PARTITION_BUILD)/orfs/logs/sky130hd/match_partition/base)
	@$(call cell_groups,lauderet,$(TOP_DEF),$(CHECK_TOP_SYNTH),$(TOP_BUILD)/orfs/logs/sky130hd/lauderet/base)

# Show the split failing on a repair cell of no known kind
CELL_GROUPS_BAD := $(CHECKS_DIR)/bad/match_partition_unknown_cell
cell-groups-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f $(CASES)/cell_groups/unknown_repair_cell.sed $(PARTITION_DEF) > $(CELL_GROUPS_BAD).def
	@! cmp -s $(PARTITION_DEF) $(CELL_GROUPS_BAD).def || { echo "cell-groups-bad: the partition has no hold buffer to rename"; exit 1; }
	@if $(call cell_groups,match_partition,$(CELL_GROUPS_BAD).def,$(BUILD)/synth/match_partition/match_partition.v,$(PARTITION_BUILD)/orfs/logs/sky130hd/match_partition/base) \
	  > $(CELL_GROUPS_BAD).log 2>&1; then \
	  echo "cell-groups-bad: the split passed a repair cell of no known kind"; exit 1; \
	fi
	@grep "FAIL" $(CELL_GROUPS_BAD).log
	@grep -q "^cell-groups: FAIL match_partition: repair cell of no known kind: patch[0-9][0-9]* " $(CELL_GROUPS_BAD).log \
	  || { echo "cell-groups-bad: the split failed for another reason"; exit 1; }
	@echo "cell-groups-bad: the split failed on the unknown repair cell, as it must"

# Endpoint timing of the flow, flat timing and sign-off side by side
# The flow's final timing step and flat timing run again in sessions of their own on the final layouts, and each
# flow session is timed a second time on sign-off's own extraction. Sign-off's timing facts give its slack at every
# endpoint. Setup is compared at the slow corner and hold at the fast one, in func mode. The top keeps its own
# endpoints of the flat session and the partition the worst of its four instances. Each grade is compared against
# its own sign-off run.
CORRELATION_DIR ?= $(CHECKS_DIR)/correlation/grade_$(GRADE)
CORRELATION_NAME ?= $(LEVEL)
CORRELATION_ODB ?= $(FINAL_ODB)
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)$(GRADE_SUFFIX)
CORRELATION_CORNER_slow := ss_100C_1v60
CORRELATION_CORNER_fast := ff_n40C_1v95
CORRELATION_ASKED ?= $(CORRELATION_DIR)/$(CORRELATION_NAME)_asked.txt
CORRELATION_ASKED_lauderet := u_template_bank.g_port[6].word[18]$$_DFF_P_/D u_template_bank.g_port[7].word[10]$$_DFF_P_/D \
  u_candidate_output.output_data[16]$$_DFF_P_/D
CORRELATION_ASKED_match_partition := u_window_shifter.g_lane[1].g_layer[7].window[28]$$_DFF_P_/D
correlation_prefix = $(CORRELATION_DIR)/$(CORRELATION_NAME)
correlation_flat_prefix = $(CORRELATION_DIR)/flat_$(notdir $(TOP_BUILD))
correlation_flow = CORRELATION_ENGINE=flow CORRELATION_OUTPUT=$(correlation_prefix)_flow_$(1).tsv \
  CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SIGNOFF)/parasitics/$(CORRELATION_CORNER_$(1)).spef \
  CORRELATION_SIGNOFF_OUTPUT=$(correlation_prefix)_flow_signoff_rc_$(1).tsv \
  CORRELATION_SIGNOFF_FACTS=$(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER_$(1))/sta.tsv \
  LAYOUT_ODB=$(CORRELATION_ODB) LAYOUT_SDC=$(call grade_sdc,$(GRADE),$(LEVEL),func) MODE=func CORNER=$(1) CORNER_LIB=$(LIB_$(1)) \
  CORNER_MACRO_LIBS="$(call macro_libs,$(1))" CLOCK_TREE_BUILT=1 LAYOUT_PARASITICS=$(RC_$(1)) \
  LAYOUT_SPEF=$(correlation_prefix)_flow_$(1).spef \
  $(pnr_script) scripts/timing_correlation.tcl > $(correlation_prefix)_flow_$(1).log 2>&1 \
  || { tail -5 $(correlation_prefix)_flow_$(1).log; exit 1; }; \
  grep -h "^timing:\|^correlation:" $(correlation_prefix)_flow_$(1).log;
correlation_flat = CORRELATION_ENGINE=flat CORRELATION_OUTPUT=$(correlation_flat_prefix)_$(1).tsv \
  CORRELATION_SIGNOFF_FACTS=$(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER_$(1))/sta.tsv \
  MODE=func CORNER=$(1) CORNER_LIB=$(LIB_$(1)) FLAT_TOP=lauderet FLAT_NETLISTS="$(FLAT_NETLISTS_lauderet)" \
  FLAT_SPEF=$(FLAT_SPEF_lauderet)_$(1).spef FLAT_BLOCK_INSTANCES="$(FLAT_BLOCKS_lauderet)" \
  FLAT_BLOCK_SPEF=$(PARTITION_BUILD)/final_$(1).spef FLAT_SDC=$(call grade_sdc,$(GRADE),lauderet,func) \
  FLAT_MACRO_LEFS="$(CHECK_SRAM_LEF)" FLAT_MACRO_LIBS="$(CHECK_SRAM_LIB)" \
  $(pnr_script) scripts/timing_correlation.tcl > $(correlation_prefix)_flat_$(1).log 2>&1 \
  || { grep "^flat: FAIL" $(correlation_prefix)_flat_$(1).log; tail -5 $(correlation_prefix)_flat_$(1).log; exit 1; }; \
  grep -h "^flat: figure setup\|^flat: figure hold\|^correlation:" $(correlation_prefix)_flat_$(1).log;
correlation_files = $(correlation_prefix)_flow_$(1).tsv $(correlation_prefix)_flow_signoff_rc_$(1).tsv \
  $(correlation_flat_prefix)_$(1).tsv $(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER_$(1))/sta.tsv
correlation_table = python3 scripts/timing_correlation.py $(LEVEL) $(CORRELATION_DIR) --name $(CORRELATION_NAME) \
  --setup $(call correlation_files,slow) --hold $(call correlation_files,fast) --asked $(1)

.PHONY: timing-correlation timing-correlation-sessions timing-correlation-bad
timing-correlation: timing-correlation-sessions
	@printf '%s\n' $(foreach endpoint,$(CORRELATION_ASKED_$(CORRELATION_NAME)),'$(endpoint)') > $(CORRELATION_ASKED)
	@$(call correlation_table,$(CORRELATION_ASKED))

timing-correlation-sessions:
	@test -f $(CORRELATION_ODB) || { echo "correlation: FAIL no final database at $(CORRELATION_ODB)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	@$(call join_grade_modes,$(LEVEL)) && $(call join_grade_modes,lauderet)
	@echo "correlation: $(CORRELATION_NAME), flow and flat sessions at the slow and fast corners"
	@$(foreach corner,slow fast,$(call correlation_flow,$(corner)) $(call correlation_flat,$(corner)))

# Show the table failing on an endpoint that the design does not have
timing-correlation-bad: timing-correlation-sessions
	@if $(call correlation_table,$(CASES)/timing_correlation/$(LEVEL)_unknown_endpoint.txt) \
	  > $(correlation_prefix)_bad.log 2>&1; then \
	  echo "timing-correlation-bad: the table passed an unknown endpoint"; exit 1; \
	fi
	@grep "^correlation: FAIL" $(correlation_prefix)_bad.log
	@grep -q "^correlation: FAIL .* has no setup path in the flow's session" $(correlation_prefix)_bad.log \
	  || { echo "timing-correlation-bad: the table failed for another reason"; exit 1; }
	@echo "timing-correlation-bad: the table failed on the unknown endpoint, as it must"
