# Testbench runs in Poppy

PDK_ROOT ?= /opt/pdk
SIM_EXE ?= poppy
SIM_BUILD ?= build/bench/poppy
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 9.09
SIM_RUNS ?= workload frames spacing pages stream merge apb_reset core_reset resets dead_sectors mask_timing counters mute

SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_SRAM_MODEL := $(SIM_BUILD)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_REVISION ?= c
SIM_RTL_DIR ?= rtl
SIM_RTL ?= $(SIM_RTL_DIR)/lauderet_pkg.sv \
  $(filter-out $(SIM_RTL_DIR)/lauderet_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_BENCH := tb/lauderet_tb_revision_$(SIM_REVISION).sv tb/lauderet_tb.sv
SIM_FILES := $(SIM_BUILD)/files.f

.PHONY: sim sim-random-start $(addprefix sim-,$(SIM_RUNS))

# Quiet the kit's SRAM model, which prints every access, in a copy outside the repository
$(SIM_SRAM_MODEL): $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# List the sources: cell models for the clock gate, the SRAM model, the RTL and the bench
$(SIM_FILES): $(SIM_RTL) $(SIM_BENCH) $(SIM_SRAM_MODEL)
	@mkdir -p $(dir $@)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#0' '--timescale 1ns/1ps' \
	  $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	  $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(SIM_SRAM_MODEL) $(SIM_RTL) $(SIM_BENCH) > $@

# Run each test in four states from the project's root
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_FILES)
	@echo "simulator run $*, seed $(SIM_SEED), core_clk $(SIM_PERIOD_NS) ns"
	@status=0; start=$$(date +%s%N); \
	$(SIM_EXE) sim -f $(SIM_FILES) --top lauderet_tb --seed $(SIM_SEED) +test=$* +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(FIGURE|ERROR|BENCH)' $(SIM_BUILD)/$*.log || true; \
	printf 'simulator run %s: %.1f s\n' $* $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	verdict=$$(awk '/^BENCH (PASS|FAIL)$$/ { line = $$0 } END { print line }' $(SIM_BUILD)/$*.log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

sim: $(addprefix sim-,$(SIM_RUNS))

# The reset test again with the design started from random two-state values
sim-random-start: $(SIM_FILES)
	@echo "simulator run resets from a random start, seed $(SIM_SEED), core_clk $(SIM_PERIOD_NS) ns"
	@status=0; start=$$(date +%s%N); \
	$(SIM_EXE) sim -f $(SIM_FILES) --top lauderet_tb --seed $(SIM_SEED) \
	  --two-state=random:$(SIM_SEED) --two-state-module lauderet +test=resets +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/resets_random_start.log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(ERROR|BENCH)' $(SIM_BUILD)/resets_random_start.log || true; \
	printf 'simulator run resets from a random start: %.1f s\n' $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	verdict=$$(awk '/^BENCH (PASS|FAIL)$$/ { line = $$0 } END { print line }' $(SIM_BUILD)/resets_random_start.log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

# Partition testbench runs in Poppy
SIM_PARTITION_RUNS ?= rule results reset reset_keep held_tokens late_start
SIM_PARTITION_RTL := rtl/lauderet_pkg.sv rtl/clock_gate.sv rtl/template_input.sv rtl/window_shifter.sv \
  rtl/match_array.sv rtl/match_accumulator.sv rtl/match_partition.sv
SIM_PARTITION_BENCH := tb/match_partition_tb.sv
SIM_PARTITION_FILES := $(SIM_BUILD)/partition_files.f

.PHONY: sim-partition $(addprefix sim-partition-,$(SIM_PARTITION_RUNS))

# List the sources: cell models for the clock gate, the partition's RTL and its bench
$(SIM_PARTITION_FILES): $(SIM_PARTITION_RTL) $(SIM_PARTITION_BENCH)
	@mkdir -p $(dir $@)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#0' '--timescale 1ns/1ps' \
	  $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	  $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(SIM_PARTITION_RTL) $(SIM_PARTITION_BENCH) > $@

# Run each partition test in four states from the project's root
$(addprefix sim-partition-,$(SIM_PARTITION_RUNS)): sim-partition-%: $(SIM_PARTITION_FILES)
	@echo "simulator partition run $*, seed $(SIM_SEED), core_clk $(SIM_PERIOD_NS) ns"
	@status=0; start=$$(date +%s%N); \
	$(SIM_EXE) sim -f $(SIM_PARTITION_FILES) --top match_partition_tb --seed $(SIM_SEED) +test=$* \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/partition_$*.log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(ERROR|BENCH)' $(SIM_BUILD)/partition_$*.log || true; \
	printf 'simulator partition run %s: %.1f s\n' $* $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	verdict=$$(awk '/^BENCH (PASS|FAIL)$$/ { line = $$0 } END { print line }' $(SIM_BUILD)/partition_$*.log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

sim-partition: $(addprefix sim-partition-,$(SIM_PARTITION_RUNS))
