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
    --out "build/signoff/ci_${level}_function" -j 2
}

# Check the vectors against their generator
step vectors bash -c "make vectors && git diff --exit-code -- tests/cases"
step model python3 -m unittest discover -s model
step revision_vectors make check-revision-vectors
step revision_vectors_broken make check-revision-vectors-bad

# Start the function checks of both levels at both grades beside the flow
configurations="lauderet_c match_partition_c lauderet match_partition"
declare -A function_jobs
for configuration in $configurations; do
  function_checks "$configuration" > "build/ci/function_$configuration.log" 2>&1 &
  function_jobs[$configuration]=$!
done

# Prove revision C's units against revision B1's
step rtl_equivalence_b1_units make equiv-b1-units
step rtl_equivalence_b1_broken make equiv-b1-rtl-bad

# Take the partition through the flow
step partition_flow make final LEVEL=match_partition
step partition_early make early LEVEL=match_partition
step partition_placed_layout make check-layout LEVEL=match_partition
step partition_final_layout make check-layout-final LEVEL=match_partition
step partition_results make check-flow LEVEL=match_partition
step partition_results_broken make check-flow-bad LEVEL=match_partition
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
step flat_timing_fast_grade make check-flat GRADE=125
step flat_timing_standard_grade make check-flat GRADE=110
step final_layouts make check-final-layout
step spare_cells make spares
step cell_groups make cell-groups
step cell_groups_broken make cell-groups-bad

# Collect the function checks
for configuration in $configurations; do
  if wait "${function_jobs[$configuration]}"; then
    passed=$((passed + 1))
    echo "ci: function_$configuration passed"
  else
    failed=$((failed + 1))
    failures+=("function_$configuration")
    echo "ci: function_$configuration FAILED"
  fi
  tail -20 "build/ci/function_$configuration.log" | sed 's/^/    /'
done

# Report
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
