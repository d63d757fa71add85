#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# Work in the real folder, with the inputs one folder below
# The checker refuses a path through a symbolic link and inputs in its working folder.
folder=$(realpath -m "$EQUIV_DIR")
mkdir -p "$folder/inputs"
name=$EQUIV_NAME
echo "equiv: $name netlist $EQUIV_NETLIST"

# Write the reference from the RTL, without the ports that the layout adds
removed=()
for port in $EQUIV_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
done
libraries=()
for library in $EQUIV_LIB; do
  libraries+=(--lib "$library")
done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" --findings "$folder/inputs/findings.txt" \
  -o "$folder/inputs/reference.v" $EQUIV_RTL > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; exit 1; }

# Copy the netlist without those ports, and with the hardened blocks' scan inputs tied low as in the RTL
tclsh "$EQUIV_SCRIPTS/drop_ports.tcl" "$EQUIV_NETLIST" "$folder/inputs/$name.v" $EQUIV_REMOVED_PORTS ${EQUIV_TIED_PINS:-}

# Write the job
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done)
cat > "$folder/$name.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$name.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted $EQUIV_LIB)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
constants: {${constants%, }}
hints: $(quoted "$(realpath "$EQUIV_HINTS")")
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
grep -h "Verdict:" "$name.out" | sed "s/^.*Verdict: /equiv: $name: /" | cut -c1-240
exit $status
