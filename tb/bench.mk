# Testbench runs

PDK_ROOT ?= /opt/pdk
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 9.09
BENCH_LOGS ?= $(BENCH_BUILD)
BENCH_RUNS ?= workload frames spacing pages stream merge apb_reset core_reset resets dead_sectors mask_timing counters mute

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref
KIT_SRAM_MODEL := $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_SRAM_MODEL := $(BENCH_BUILD)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_MODELS := $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(BENCH_SRAM_MODEL)
BENCH_RTL_DIR ?= rtl
BENCH_RTL ?= $(BENCH_RTL_DIR)/lauderet_pkg.sv \
  $(filter-out $(BENCH_RTL_DIR)/lauderet_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_REVISION ?= c
BENCH_SOURCES := tb/lauderet_tb_revision_$(BENCH_REVISION).sv tb/lauderet_tb.sv
BENCH_VECTORS := $(wildcard tests/cases/*.hex)
BENCH_PROGRAM := $(BENCH_BUILD)/verilator/lauderet_tb

.PHONY: bench bench-build vectors $(addprefix bench-,$(BENCH_RUNS))

# Quiet the kit's SRAM model, which prints every access, in a copy outside the repository
$(BENCH_SRAM_MODEL): $(KIT_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# Build the bench as the sign-off check does, with the kit's cell and SRAM models
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_SRAM_MODEL)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=#0 \
	  --top-module lauderet_tb --Mdir $(BENCH_BUILD)/verilator/obj -o ../lauderet_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/verilator/build.log; exit 1; }

bench-build: $(BENCH_PROGRAM)

# Run each test from the project's root; a run passes when its last line is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM) $(BENCH_VECTORS)
	@echo "bench run $*, core_clk $(BENCH_PERIOD_NS) ns"
	@mkdir -p $(BENCH_LOGS)
	@status=0; start=$$(date +%s%N); \
	$(BENCH_PROGRAM) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOGS)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(FIGURE|ERROR|BENCH)' $(BENCH_LOGS)/$*.log || true; \
	printf 'bench run %s: %.1f s\n' $* $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	verdict=$$(awk '/^- .*Verilog [$$]finish/ { exit } NF && !/^FIGURE / { line = $$0 } END { print line }' $(BENCH_LOGS)/$*.log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

bench: $(addprefix bench-,$(BENCH_RUNS))

# Regenerate the vectors from the reference model
vectors:
	python3 model/generate_vectors.py

# Partition testbench runs
PARTITION_BENCH_RUNS ?= rule results reset reset_keep held_tokens late_start
PARTITION_BENCH_RTL := rtl/lauderet_pkg.sv rtl/clock_gate.sv rtl/template_input.sv rtl/window_shifter.sv \
  rtl/match_array.sv rtl/match_accumulator.sv rtl/match_partition.sv
PARTITION_BENCH_SOURCES := tb/match_partition_tb.sv
PARTITION_BENCH_PROGRAM := $(BENCH_BUILD)/verilator_partition/match_partition_tb

.PHONY: partition-bench partition-bench-build $(addprefix partition-bench-,$(PARTITION_BENCH_RUNS))

# Build the partition bench with the kit's cell models, split into small functions to keep the compile short
$(PARTITION_BENCH_PROGRAM): $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/verilator_partition
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=#0 --output-split-cfuncs 1000 \
	  --top-module match_partition_tb --Mdir $(BENCH_BUILD)/verilator_partition/obj -o ../match_partition_tb \
	  $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_SOURCES) > $(BENCH_BUILD)/verilator_partition/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/verilator_partition/build.log; exit 1; }

partition-bench-build: $(PARTITION_BENCH_PROGRAM)

# Run each partition test from the project's root; a run passes when its last line is BENCH PASS
$(addprefix partition-bench-,$(PARTITION_BENCH_RUNS)): partition-bench-%: $(PARTITION_BENCH_PROGRAM)
	@echo "partition bench run $*, core_clk $(BENCH_PERIOD_NS) ns"
	@mkdir -p $(BENCH_LOGS)
	@status=0; start=$$(date +%s%N); \
	$(PARTITION_BENCH_PROGRAM) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOGS)/partition_$*.log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(ERROR|BENCH)' $(BENCH_LOGS)/partition_$*.log || true; \
	printf 'partition bench run %s: %.1f s\n' $* $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	verdict=$$(awk '/^- .*Verilog [$$]finish/ { exit } NF { line = $$0 } END { print line }' $(BENCH_LOGS)/partition_$*.log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

partition-bench: $(addprefix partition-bench-,$(PARTITION_BENCH_RUNS))

# Check that revision 3's vectors differ from revision 2's only in IDENT's revision field
REVISION_VECTORS_BAD := tests/cases/revision_vectors
REVISION_VECTORS_FAULTS := ident_bit other_record missing_expect orphan stale

.PHONY: check-revision-vectors check-revision-vectors-bad
check-revision-vectors:
	python3 scripts/compare_revision_vectors.py --cases tests/cases --old 2 --new 3

# Show the check failing on a set of files that holds one fault in every run but one
check-revision-vectors-bad:
	@mkdir -p $(BENCH_BUILD)
	@status=0; python3 scripts/compare_revision_vectors.py --cases $(REVISION_VECTORS_BAD) --old 2 --new 3 \
	  > $(BENCH_BUILD)/revision_vectors_bad.log 2>&1 || status=$$?; \
	cat $(BENCH_BUILD)/revision_vectors_bad.log; \
	test $$status -eq 1 || { echo "check-revision-vectors-bad: the check passed a bad input"; exit 1; }; \
	for run in $(REVISION_VECTORS_FAULTS); do \
	  grep -q "^FAULT $$run:" $(BENCH_BUILD)/revision_vectors_bad.log \
	    || { echo "check-revision-vectors-bad: the check missed the fault in $$run"; exit 1; }; \
	done; \
	! grep -q '^FAULT good:' $(BENCH_BUILD)/revision_vectors_bad.log \
	  || { echo "check-revision-vectors-bad: the check found a fault in the good run"; exit 1; }; \
	echo "check-revision-vectors-bad: the check failed on the bad input, as it must"
