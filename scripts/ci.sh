#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Run the function checks of one level in the background
function_checks() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci_${level}_function" -j 3
}

# Check the vectors against their generator
step vectors bash -c "make vectors && git diff --exit-code -- tests/cases"
step model python3 -m unittest discover -s model
step revision_vectors make check-revision-vectors
step revision_vectors_broken make check-revision-vectors-bad
step trial_constraints_broken make trial-c-constraints-bad

# Start the function checks of both levels and of revision B1 beside the flow
step b1_sources make b1-sources
function_checks lauderet > build/ci/function_lauderet.log 2>&1 &
top_function=$!
function_checks match_partition > build/ci/function_match_partition.log 2>&1 &
partition_function=$!
function_checks lauderet_b1 > build/ci/function_lauderet_b1.log 2>&1 &
b1_function=$!

# Take the partition through the flow
step partition_flow make final LEVEL=match_partition
step partition_early make early LEVEL=match_partition
step partition_placed_layout make check-layout LEVEL=match_partition
step partition_final_layout make check-layout-final LEVEL=match_partition
step partition_results make check-flow LEVEL=match_partition
step partition_equivalence make equiv LEVEL=match_partition

# Take the top through the flow
step top_flow make final LEVEL=lauderet
step top_early make early LEVEL=lauderet
step top_placed_layout make check-layout LEVEL=lauderet
step top_results make check-flow LEVEL=lauderet
step top_final_layout make check-layout-final LEVEL=lauderet
step top_final_layout_broken make check-layout-final-bad LEVEL=lauderet
step top_equivalence make equiv LEVEL=lauderet

# Run the companion checks that need no sign-off report
step power_sources make check-power-sources
step pin_order make check-pin-order
step scan_chains make check-scan
step reset_unknowns make check-reset
step flat_timing make check-flat
step final_layouts make check-final-layout
step spare_cells make spares
step cell_groups make cell-groups
step cell_groups_broken make cell-groups-bad

# Make revision B1 on revision B's final top and check it against the base
step metal_only_start make eco-start
step b1_base_digest make check-base-digest
step b1_flow make b1-final
step b1_equivalence make b1-equiv
step b1_checks make checks-b1-layout

# Run B1's testbench at the 125 MHz grade's period
step b1_bench_fast make bench-b1 BENCH_PERIOD_NS=8.0 BENCH_LOGS=build/b1/bench/period_8.0
step partition_sim_fast make sim-partition SIM_PERIOD_NS=8.0 SIM_BUILD=build/sim/period_8.0

# Collect the function checks
for level in lauderet match_partition lauderet_b1; do
  case $level in
    lauderet) job=$top_function ;;
    match_partition) job=$partition_function ;;
    lauderet_b1) job=$b1_function ;;
  esac
  if wait "$job"; then
    passed=$((passed + 1))
    echo "ci: function_$level passed"
  else
    failed=$((failed + 1))
    failures+=("function_$level")
    echo "ci: function_$level FAILED"
  fi
  tail -20 "build/ci/function_$level.log" | sed 's/^/    /'
done

# Report
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
