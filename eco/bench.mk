# Dead-sector mask ECO testbench

ECO_SOURCES ?= $(BUILD)/eco/sources
ECO_BENCH_BUILD := $(CURDIR)/$(BUILD)/bench_eco
ECO_BENCH_RUNS := workload frames spacing pages stream merge apb_reset core_reset resets dead_sectors mask_timing
ECO_VECTORS := $(ECO_SOURCES)/vectors.done

.PHONY: eco-vectors eco-model-test eco-bench eco-sim

# Write every run's vectors with the patched model
# The frozen runs are written again, because the mask changes what the model expects at 0x0040. eco-sources
# writes them too, so that the patched sources are complete for the bench and for sign-off.
eco-vectors: $(ECO_VECTORS)
eco-sources: $(ECO_VECTORS)

$(ECO_VECTORS): $(ECO_SOURCES)/applied
	@echo "eco: writing the vectors of the patched model"
	@cd $(ECO_SOURCES) && python3 model/generate_vectors.py --out tests/cases
	@touch $@

# Run the patched model's own tests
eco-model-test: $(ECO_SOURCES)/applied
	@cd $(ECO_SOURCES)/model && python3 -m unittest test_lauderet_model

# Run the patched bench on the patched RTL, from the root of the patched sources
# The bench includes its ECO checks by a path from that root and reads its vectors beside them.
eco-bench: $(ECO_VECTORS)
	@$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f $(CURDIR)/tb/bench.mk bench \
	  BENCH_BUILD=$(ECO_BENCH_BUILD) BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-sim: $(ECO_VECTORS)
	@$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f $(CURDIR)/tools/sim.mk sim sim-random-start \
	  SIM_BUILD=$(ECO_BENCH_BUILD)/sim SIM_RUNS="$(ECO_BENCH_RUNS)"
