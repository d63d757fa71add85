# Revision C trial at 8.0 ns

# Trial root
# The trial runs the committed flow unchanged in a root of its own, whose rtl/ is revision B1's RTL and whose
# constraints/ are the committed ones with core_clk at the trial's period. Every other folder is a link to this
# checkout, and the root keeps its own build folder, so that no signed-off build is touched.
TRIAL_DIR := $(BUILD)/trial_c
TRIAL_ROOT := $(TRIAL_DIR)/root
TRIAL_BUILD := $(TRIAL_ROOT)/build
TRIAL_REPORTS := $(TRIAL_DIR)/reports
TRIAL_PERIOD := 8.0
TRIAL_LINKS := Makefile designs doc eco flow formal model scripts signoff tb tests tools
TRIAL_MAKE = $(MAKE) --no-print-directory -C $(TRIAL_ROOT) NUM_CORES=$(NUM_CORES) SYNTH_THREADS=$(SYNTH_THREADS)
TRIAL_RESULTS = $(TRIAL_BUILD)/$(1)/orfs/results/sky130hd/$(1)/base

# Revision B's builds that the trial compares with, read and never written
# Revision B's top was placed from revision B's netlist, since B1 changed only metal on the final layout.
REVB_BUILD ?= $(BUILD)
REVB_PERIOD := 9.09
REVB_RESULTS = $(REVB_BUILD)/$(1)/orfs/results/sky130hd/$(1)/base
REVB_SIGNOFF_SLACKS ?= $(REVB_BUILD)/signoff/match_partition/timing/func/ss_100C_1v60/sta.tsv

# Planned clock insertion through both levels at the slow corner, and the neighbours' clock
# The range and mean are those of revision B's tree, the latency that of the chip's tree at the stream ports.
TRIAL_INSERTION := 5.749 6.0 6.247
TRIAL_NEIGHBOUR_LATENCY := 6.5

.PHONY: trial-c trial-c-root trial-c-partition trial-c-top trial-c-report trial-c-probe trial-c-pictures \
  trial-c-constraints-bad
trial-c:
	@$(MAKE) --no-print-directory trial-c-top
	@$(MAKE) --no-print-directory trial-c-report
	@$(MAKE) --no-print-directory trial-c-probe
	@$(MAKE) --no-print-directory trial-c-variants
	@$(MAKE) --no-print-directory trial-c-cause
	@$(MAKE) --no-print-directory trial-c-pictures
	@echo "trial-c: done, reports in $(TRIAL_REPORTS)"

# Build the root
# B1's RTL comes from the committed patches, applied by revision B1's own recipe into the trial's folder.
trial-c-root:
	@echo "trial-c: revision B1's RTL"
	@$(MAKE) --no-print-directory b1-sources BUILD=$(TRIAL_DIR)
	@mkdir -p $(TRIAL_ROOT) $(TRIAL_BUILD)
	@for name in $(TRIAL_LINKS); do ln -sfn $(CURDIR)/$$name $(TRIAL_ROOT)/$$name; done
	@rm -rf $(TRIAL_ROOT)/rtl && cp -r $(TRIAL_DIR)/b1/sources/rtl $(TRIAL_ROOT)/rtl
	@echo "trial-c: constraints at $(TRIAL_PERIOD) ns"
	@rm -rf $(TRIAL_ROOT)/constraints
	@tclsh flow/trial_c/constraints.tcl constraints $(TRIAL_ROOT)/constraints $(TRIAL_PERIOD)

# Take the partition to its views
# The top reads the partition's timing view and run-time LEF, so the partition at the trial's period is routed
# and abstracted, and the top's synthesis and placement read its views.
trial-c-partition: trial-c-root
	@echo "trial-c: partition, synthesis to views"
	@$(TRIAL_MAKE) abstract LEVEL=match_partition

# Synthesize and place the top
trial-c-top: trial-c-partition
	@echo "trial-c: top, synthesis and placement"
	@$(TRIAL_MAKE) place LEVEL=lauderet

# Read the placed paths of both levels, at the trial's period and at revision B's
# Words: level, report name, database, constraints, macro views and further settings.
trial_paths = echo "trial-c: paths of $(2)"; \
  LEVEL=$(1) REPORT_DIR=$(TRIAL_REPORTS)/$(2) LAYOUT_ODB=$(strip $(3)) LAYOUT_SDC=$(strip $(4)) CORNER_LIB=$(SLOW_LIB) \
  CORNER_MACRO_LIBS="$(strip $(5))" REVB_SLACKS=$(REVB_SIGNOFF_SLACKS) REVB_PERIOD=$(REVB_PERIOD) TRIAL_PERIOD=$(TRIAL_PERIOD) $(6) \
  $(pnr_script) flow/trial_c/paths.tcl > $(TRIAL_REPORTS)/$(2).log 2>&1 || { tail -20 $(TRIAL_REPORTS)/$(2).log; exit 1; }; \
  grep -h "^paths: group\|^paths: [0-9]* endpoints\|^paths: class" $(TRIAL_REPORTS)/$(2).log
TRIAL_TOP_SETTINGS = NEIGHBOUR_LATENCY_NS=$(TRIAL_NEIGHBOUR_LATENCY) INSERTION_NS="$(TRIAL_INSERTION)"
TRIAL_TOP_VIEWS = $(TRIAL_BUILD)/views/$(notdir $(SRAM_LIB)) $(TRIAL_BUILD)/match_partition/abstract/match_partition_slow.lib
REVB_TOP_VIEWS = $(REVB_BUILD)/views/$(notdir $(SRAM_LIB)) $(REVB_BUILD)/match_partition/abstract/match_partition_slow.lib
TRIAL_SDC = $(TRIAL_ROOT)/constraints/$(1)/func.sdc
trial-c-report:
	@test -f $(TRIAL_BUILD)/lauderet/place.done || { echo "trial-c: no placed top in $(TRIAL_BUILD), run make trial-c"; exit 1; }
	@test -r $(REVB_SIGNOFF_SLACKS) || { echo "trial-c: no revision B partition sign-off slacks at $(REVB_SIGNOFF_SLACKS)"; exit 1; }
	@mkdir -p $(TRIAL_REPORTS)
	@$(call trial_paths,match_partition,trial_match_partition,$(call TRIAL_RESULTS,match_partition)/3_place.odb,\
	$(call TRIAL_SDC,match_partition),)
	@$(call trial_paths,match_partition,revb_match_partition,$(call REVB_RESULTS,match_partition)/3_place.odb,\
	constraints/match_partition/func.sdc,)
	@$(call trial_paths,lauderet,trial_lauderet,$(call TRIAL_RESULTS,lauderet)/3_place.odb,$(call TRIAL_SDC,lauderet),\
	$(TRIAL_TOP_VIEWS),$(TRIAL_TOP_SETTINGS))
	@$(call trial_paths,lauderet,revb_lauderet,$(call REVB_RESULTS,lauderet)/3_place.odb,constraints/lauderet/func.sdc,\
	$(REVB_TOP_VIEWS),$(TRIAL_TOP_SETTINGS))
	@echo "trial-c: synthesis at $(TRIAL_PERIOD) ns, then revision B at $(REVB_PERIOD) ns"
	@for log in $(TRIAL_BUILD)/synth/match_partition/synth.log $(TRIAL_BUILD)/synth/lauderet/synth.log \
	  $(REVB_BUILD)/synth/match_partition/synth.log $(REVB_BUILD)/synth/lauderet/synth.log \
	  $(REVB_BUILD)/synth/lauderet_b1/synth.log; do \
	  echo "$$log: $$(grep -h "$(SYNTH_SUMMARY)" $$log | sed 's/^Note: //')"; done | tee $(TRIAL_REPORTS)/synthesis.txt
	@echo "trial-c: placed cells at $(TRIAL_PERIOD) ns, then revision B at $(REVB_PERIOD) ns"
	@{ for level in match_partition lauderet; do \
	  python3 scripts/cell_groups.py $$level $(TRIAL_BUILD)/$$level/placed.def $(TRIAL_BUILD)/synth/$$level/$$level.v; done; \
	  for level in match_partition lauderet; do \
	  python3 scripts/cell_groups.py $$level $(REVB_BUILD)/$$level/placed.def $(REVB_BUILD)/synth/$$level/$$level.v; done; \
	  } | tee $(TRIAL_REPORTS)/cells.txt
	@echo "trial-c: worst 20 endpoints of each path group into runs/excerpts"
	@for level in match_partition lauderet; do \
	  { echo "# Placed trial at $(TRIAL_PERIOD) ns, slow corner, func mode: written by make trial-c-report"; \
	    cat $(TRIAL_REPORTS)/trial_$$level/groups.txt; } > runs/excerpts/trial_c_$${level}_groups.txt; done
	@echo "trial-c: stage times"
	@grep -H . $(TRIAL_BUILD)/match_partition/stage_times.txt $(TRIAL_BUILD)/lauderet/stage_times.txt

# Route the placed tops globally and in detail, with the clock still ideal
# The probe reads each placed database alone, so that no layout stage runs again. Revision B's placed top is
# routed the same way into the trial's folder, so that the two compare.
TRIAL_TOP_LAYERS = SIGNAL_LAYERS=met1-met5 CLOCK_LAYERS=met3-met5
trial_probe = echo "trial-c: routing probe of $(1)"; mkdir -p $(TRIAL_DIR)/$(1); \
  LAYOUT_ODB=$(2) CORNER_LIB=$(SLOW_LIB) PROBE_DIR=$(TRIAL_DIR)/$(1) $(TRIAL_TOP_LAYERS) \
  $(pnr_script) flow/common/route_probe.tcl > $(TRIAL_DIR)/$(1)/probe.log 2>&1 || { tail -20 $(TRIAL_DIR)/$(1)/probe.log; exit 1; }; \
  grep -h "$(ROUTE_SUMMARY)\|^Total wire length =\|^route:" $(TRIAL_DIR)/$(1)/probe.log
trial-c-probe:
	@test -f $(TRIAL_BUILD)/lauderet/place.done || { echo "trial-c: no placed top in $(TRIAL_BUILD), run make trial-c"; exit 1; }
	@$(call trial_probe,route_probe,$(call TRIAL_RESULTS,lauderet)/3_place.odb)
	@$(call trial_probe,revb_route_probe,$(call REVB_RESULTS,lauderet)/3_place.odb)

# Place the top again as a variant
# Three variants tell where the trial's placement comes from and what holds it: "untimed" places the trial's
# netlist without timing-driven global placement, "standard" synthesizes and places revision B1's RTL with the
# committed constraints at 9.09 ns, and "region" places the trial's netlist with the register block, the APB
# bridge and the reset synchronizers held in the central gap by a region that a hook of its own draws before
# global placement. Each has a root of its own, because the flow's work folder follows the root, and reads the
# trial's partition views through links, so that only the top differs. The partition is never built there.
TRIAL_VARIANTS := untimed standard region
TRIAL_CONSTRAINTS_untimed := $(CURDIR)/$(TRIAL_ROOT)/constraints
TRIAL_CONSTRAINTS_standard := $(CURDIR)/constraints
TRIAL_CONSTRAINTS_region := $(CURDIR)/$(TRIAL_ROOT)/constraints
TRIAL_SHARED_untimed := synth views match_partition
TRIAL_SHARED_standard := views match_partition
TRIAL_SHARED_region := synth views match_partition
TRIAL_SETTINGS_untimed := GPL_TIMING_DRIVEN=0
TRIAL_SETTINGS_standard :=
TRIAL_HOOK_region := flow/trial_c/central_gap.tcl
TRIAL_GAP_UNITS ?= u_register_block u_apb_bridge u_core_reset u_apb_reset
# The frame counters and runs_dropped stay out of the region. Held in the gap, they lie about 2 mm from the hit
# input's framing logic that enables them, and those paths fail at 8.0 ns.
TRIAL_GAP_KEPT_OUT ?= ^u_register_block\.(frames_|runs_dropped)
TRIAL_SETTINGS_region := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/$(TRIAL_HOOK_region) CENTRAL_GAP_UNITS="$(TRIAL_GAP_UNITS)" \
  CENTRAL_GAP_KEPT_OUT="$(TRIAL_GAP_KEPT_OUT)"
variant_results = $(TRIAL_DIR)/root_$(1)/build/lauderet/orfs/results/sky130hd/lauderet/base
variant_key = $(TRIAL_DIR)/root_$(1)/build/lauderet/keys/variant.key
.PHONY: trial-c-variants $(addprefix trial-c-,$(TRIAL_VARIANTS))
trial-c-variants: $(addprefix trial-c-,$(TRIAL_VARIANTS))

# The flow's stage keys cover neither a hook outside its own folders nor a setting given here, so each variant
# keeps a key of its own on both and places again when that key changes.
$(addprefix trial-c-,$(TRIAL_VARIANTS)): trial-c-%: trial-c-top
	@echo "trial-c: top placed as variant $*"
	@mkdir -p $(TRIAL_DIR)/root_$*/build
	@for name in $(TRIAL_LINKS); do ln -sfn $(CURDIR)/$$name $(TRIAL_DIR)/root_$*/$$name; done
	@ln -sfn $(CURDIR)/$(TRIAL_ROOT)/rtl $(TRIAL_DIR)/root_$*/rtl
	@ln -sfn $(TRIAL_CONSTRAINTS_$*) $(TRIAL_DIR)/root_$*/constraints
	@for name in $(TRIAL_SHARED_$*); do ln -sfn $(CURDIR)/$(TRIAL_BUILD)/$$name $(TRIAL_DIR)/root_$*/build/$$name; done
	@$(call update_key,$(call variant_key,$*),$(TRIAL_HOOK_$*),$(TRIAL_SETTINGS_$*)) | grep -q changed \
	  && rm -f $(TRIAL_DIR)/root_$*/build/lauderet/place.done || true
	@$(MAKE) --no-print-directory -C $(TRIAL_DIR)/root_$* place LEVEL=lauderet NUM_CORES=$(NUM_CORES) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(TRIAL_SETTINGS_$*) -o partition-view
	@$(call trial_paths,lauderet,$*_lauderet,$(call variant_results,$*)/3_place.odb,\
	$(TRIAL_CONSTRAINTS_$*)/lauderet/func.sdc,$(TRIAL_TOP_VIEWS),$(TRIAL_TOP_SETTINGS))
	@$(call trial_units,$*_units,$(call variant_results,$*)/3_place.odb)
	@$(call trial_probe,$*_route_probe,$(call variant_results,$*)/3_place.odb)

# Count the nets of the register block and the APB bridge in one database
# Words: report name and database.
TRIAL_CAUSE_UNITS := u_register_block u_apb_bridge
trial_units = echo "trial-c: nets of the register block and the APB bridge, $(1)"; mkdir -p $(TRIAL_REPORTS); \
  LAYOUT_ODB=$(2) UNITS="$(TRIAL_CAUSE_UNITS)" REPORT=$(TRIAL_REPORTS)/$(1).txt $(pnr_script) flow/trial_c/unit_nets.tcl \
  > $(TRIAL_REPORTS)/$(1).log 2>&1 || { tail -20 $(TRIAL_REPORTS)/$(1).log; exit 1; }; \
  grep -h "^unit-nets: unit" $(TRIAL_REPORTS)/$(1).log

# Place one netlist globally again under another seed
# Words: report name, flow results folder and seed. The flow's own database and constraints before global
# placement are read, so that only the seed differs from the flow's run.
trial_seed = LAYOUT_ODB=$(2)/3_2_place_iop.odb LAYOUT_SDC=$(2)/2_floorplan.sdc CORNER_LIB=$(SLOW_LIB) \
  CORNER_MACRO_LIBS="$(TRIAL_TOP_VIEWS)" SEED=$(3) NAME=$(1) UNITS="$(TRIAL_CAUSE_UNITS)" \
  $(pnr_script) flow/trial_c/seeds.tcl > $(TRIAL_REPORTS)/seeds_$(1)_$(3).log 2>&1 \
  || { tail -20 $(TRIAL_REPORTS)/seeds_$(1)_$(3).log; exit 1; }; \
  grep -h "^seeds: .* seed [0-9]*:" $(TRIAL_REPORTS)/seeds_$(1)_$(3).log | tee -a $(TRIAL_REPORTS)/seeds.txt

# Find what moves the register block
# Both units' nets are counted in the trial's netlist and in B1's netlist at 9.09 ns, and both netlists are
# placed again under other seeds.
TRIAL_SEEDS := 1 2 3 4
.PHONY: trial-c-cause
trial-c-cause:
	@test -f $(call TRIAL_RESULTS,lauderet)/3_2_place_iop.odb -a -f $(call variant_results,standard)/3_2_place_iop.odb \
	  || { echo "trial-c: no placed top of the trial or of variant standard, run make trial-c"; exit 1; }
	@$(call trial_units,trial_synth_units,$(call TRIAL_RESULTS,lauderet)/1_synth.odb)
	@$(call trial_units,standard_synth_units,$(call variant_results,standard)/1_synth.odb)
	@rm -f $(TRIAL_REPORTS)/seeds.txt
	@$(foreach seed,$(TRIAL_SEEDS),echo "trial-c: global placement of the trial's netlist, seed $(seed)"; \
	  $(call trial_seed,trial,$(call TRIAL_RESULTS,lauderet),$(seed));)
	@$(foreach seed,$(TRIAL_SEEDS),echo "trial-c: global placement of B1's netlist at $(REVB_PERIOD) ns, seed $(seed)"; \
	  $(call trial_seed,standard,$(call variant_results,standard),$(seed));)

# Pictures of both placed levels
# The top colours the units whose paths the trial reads, and the spare islands in blue.
TRIAL_PICTURE_UNITS_match_partition := u_template_input. u_window_shifter. u_match_array. u_match_accumulator. spare_
TRIAL_PICTURE_UNITS_lauderet := u_candidate_output. u_register_block. u_seam_join. u_merge u_template_bank.g_port \
  u_hit_input. u_apb_bridge. spare_
TRIAL_PICTURE_LEFS_lauderet := $(TRIAL_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(TRIAL_BUILD)/views/match_partition.lef
TRIAL_PICTURE_WIDTH_match_partition := 1000
TRIAL_PICTURE_WIDTH_lauderet := 1600
trial-c-pictures:
	@$(foreach level,match_partition lauderet,\
	  echo "trial-c: picture of the placed $(level)"; \
	  LAYOUT_LEFS="$(TRIAL_PICTURE_LEFS_$(level))" LAYOUT_DEF=$(TRIAL_BUILD)/$(level)/placed.def \
	  LAYOUT_IMAGE=$(TRIAL_DIR)/$(level)_placed.png LAYOUT_UNITS="$(TRIAL_PICTURE_UNITS_$(level))" \
	  LAYOUT_WIDTH=$(TRIAL_PICTURE_WIDTH_$(level)) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit \
	  flow/common/picture.tcl > $(TRIAL_DIR)/picture_$(level).log 2>&1 || { tail $(TRIAL_DIR)/picture_$(level).log; exit 1; }; \
	  convert $(TRIAL_DIR)/$(level)_placed.png -colors 32 PNG8:runs/trial_c_$(level)_placed.png; \
	  echo "picture: runs/trial_c_$(level)_placed.png, $$(identify -format '%wx%h' runs/trial_c_$(level)_placed.png),\
	    $$(stat -c %s runs/trial_c_$(level)_placed.png) bytes";)

# Show the constraint script failing on a file whose period has moved
TRIAL_BAD_DIR := $(TRIAL_DIR)/constraints_bad
trial-c-constraints-bad:
	@rm -rf $(TRIAL_BAD_DIR) && mkdir -p $(TRIAL_BAD_DIR)/source
	@cp -r constraints/lauderet constraints/match_partition $(TRIAL_BAD_DIR)/source/
	@sed -i 's/^set period 9.09$$/set period 9.1/' $(TRIAL_BAD_DIR)/source/match_partition/func.sdc
	@$(call expect_failure,tclsh flow/trial_c/constraints.tcl $(TRIAL_BAD_DIR)/source $(TRIAL_BAD_DIR)/target \
	  $(TRIAL_PERIOD),trial-c-constraints-bad)
