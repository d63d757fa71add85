#!/bin/bash
# Equivalence of two RTL revisions

set -euo pipefail

# Work in the real folder, with the inputs one folder below
# The checker refuses a path through a symbolic link and inputs in its working folder.
folder=$(realpath -m "$EQUIV_DIR")
name=$EQUIV_NAME
rm -rf "$folder/inputs"
mkdir -p "$folder/inputs"
echo "equiv: $name, $EQUIV_GOLDEN_TOP against $EQUIV_CANDIDATE_TOP"

# Write both references, with the shared units as black boxes
libraries=()
for library in $EQUIV_LIB; do
  libraries+=(--lib "$library")
done
boxes=()
for box in $EQUIV_BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
removed=()
for port in ${EQUIV_REMOVED_PORTS:-}; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$EQUIV_GOLDEN_TOP" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$folder/inputs/golden_findings.txt" \
  -o "$folder/inputs/golden.v" $EQUIV_GOLDEN_FILES > "$folder/golden.log" 2>&1 \
  || { tail -20 "$folder/golden.log"; exit 1; }
gatesyn ref --top "$EQUIV_CANDIDATE_TOP" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$folder/inputs/candidate_findings.txt" -o "$folder/inputs/candidate_words.v" $EQUIV_CANDIDATE_FILES \
  > "$folder/candidate.log" 2>&1 || { tail -20 "$folder/candidate.log"; exit 1; }
echo "equiv: $name: references written"

# Check that both sides see the same black boxes
if ! cmp -s <(grep -v '^/\*' "$folder/inputs/golden.v.boxes") <(grep -v '^/\*' "$folder/inputs/candidate_words.v.boxes"); then
  echo "equiv: $name: the black boxes of the two revisions differ"
  exit 1
fi

# Lower the candidate to single-bit gates
# The checker takes word-level cells in the reference alone. The lowering keeps every register and net name. An x
# default of a case select is written as 0, because the checker takes no x in a candidate; such a default only
# reaches registers whose enable is off at the time. A register that moved to another unit takes the name of its
# original (EQUIV_RENAMES, pairs old=new), so that the checker pairs the two by name and proves them equal.
{
  for library in $EQUIV_LIB; do
    echo "read_liberty -lib $library"
  done
  echo "read_verilog -lib $folder/inputs/candidate_words.v.boxes"
  echo "read_verilog -icells $folder/inputs/candidate_words.v"
  echo "hierarchy -top $EQUIV_CANDIDATE_TOP"
  echo "proc"
  echo "techmap"
  echo "setundef -zero"
  echo "opt_clean"
  echo "cd $EQUIV_CANDIDATE_TOP"
  for pair in ${EQUIV_RENAMES:-}; do
    echo "rename \\${pair%=*} \\${pair#*=}"
  done
  echo "cd .."
  echo "write_verilog -noattr -noexpr $folder/inputs/candidate.v"
} > "$folder/lower.ys"
yosys -q -l "$folder/lower.log" -s "$folder/lower.ys" || { tail -20 "$folder/lower.log"; exit 1; }
echo "equiv: $name: candidate lowered to gates, $(echo ${EQUIV_RENAMES:-} | wc -w) names mapped"

# Write the job
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
pairs() {
  local text=""
  for pair in "$@"; do
    text+="${pair%=*}: ${pair#*=}, "
  done
  echo "{${text%, }}"
}
cat > "$folder/$name.yaml" <<JOB
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/candidate.v', 'inputs/candidate_words.v.boxes']
verilog_design1_top: '$EQUIV_GOLDEN_TOP'
verilog_design2_top: '$EQUIV_CANDIDATE_TOP'
liberty_files: $(quoted $EQUIV_LIB)
mode: reset
reset: $(pairs $EQUIV_RESETS)
reset_cycles: $EQUIV_RESET_CYCLES
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
fine_cells: both
clock: $(quoted $EQUIV_CLOCKS)
constants: $(pairs $EQUIV_CONSTANTS)
$(set -- $EQUIV_CLOCKS; [ $# -gt 1 ] && echo "control_rule: off")
budget_wall_s: $EQUIV_WALL
threads: $EQUIV_THREADS
report_json: $name.json
log_file: $name.log
JOB

# Prove, and pass on exit 0 alone
# Exit 1 is a difference and 2 no answer, which can also hide a real fault.
cd "$folder"
status=0
eqcheck --config "$name.yaml" > "$name.out" 2>&1 || status=$?
grep -h "Verdict:\|diagnosis:" "$name.out" | sed "s/^.*\(Verdict\|diagnosis\): /equiv: $name: /" | cut -c1-240
exit $status
