#!/usr/bin/env bash
set -uo pipefail

# The checker refuses paths through links, and inputs in its working folder.
work=$(mkdir -p "$EQUIV_DIR" && readlink -f "$EQUIV_DIR") || exit 1
rm -rf "$work/in" "$work/run.log" "$work/report.json"
mkdir -p "$work/in"

libraries=()
library_list=""
for library in $EQUIV_LIBS; do
    library=$(readlink -f "$library")
    libraries+=(--lib "$library")
    library_list+="${library_list:+, }'$library'"
done
boxes=()
for module in $EQUIV_BLACKBOXES; do
    boxes+=(--blackbox "$module")
done
removed=()
for port in $EQUIV_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
constants=""
for hold in $EQUIV_HOLD; do
    constants+="${constants:+, }${hold%=*}: ${hold#*=}"
done

# REFERENCE AND NETLIST
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${boxes[@]}" --unit-per-file "${removed[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $EQUIV_RTL > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; exit 1; }
tclsh scripts/remove_ports.tcl "$EQUIV_NETLIST" "$work/in/netlist.v" "$EQUIV_TOP" $EQUIV_REMOVED_PORTS || exit 1

# JOB
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
EOF
# EQUIV_KEYS adds job keys, separated by semicolons, for example to allow copies of clock gates.
IFS=';' read -r -a keys <<< "${EQUIV_KEYS:-}"
for key in "${keys[@]}"; do
    [ -n "${key// /}" ] && echo "${key# }" >> "$work/job.yaml"
done

# PROOF
# Only exit 0 is a pass: 2 (no answer) also covers a real difference that the budget cut short.
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
echo "$status $seconds" > "$work/result"
grep -E "Found difference for|Verdict:" "$work/run.log" | sed 's/^.*\[eqcheck\] /  /'
echo "  $EQUIV_TOP: exit $status after $seconds s, netlist $EQUIV_NETLIST"
exit $status
