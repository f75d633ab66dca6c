#!/usr/bin/env bash
set -uo pipefail

mkdir -p "$SCAN_DIR"
libraries=()
for model in $SCAN_MODELS; do
    libraries+=(-v "$model")
done

# EXPECTED CHAINS
# Each chain's length and inversion go to the bench as plusargs, taken from the chain listing.
expected=()
while read -r chain level length inverted first last; do
    expected+=("+chain_length_$chain=$length" "+chain_inverted_$chain=$inverted")
done < <(grep -v '^#' "$SCAN_CHAINS")

# SIMULATION
log="$SCAN_DIR/$SCAN_NAME.log"
start=$(date +%s)
poppy sim --threads "${SCAN_THREADS:-4}" --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
    "${libraries[@]}" $SCAN_FILES --top "$SCAN_BENCH" --seed "$SCAN_SEED" "${expected[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(chain|FAIL|SCAN|[0-9]+ steps)|ERROR|Error|error:" "$log" | sed 's/^/  /' | head -n 60

# VERDICT
# A normal run passes when the bench says so. A run on a netlist with one chain broken on purpose
# passes only when the bench fails that chain and no other.
passed=0
failed=0
if [ -z "${SCAN_BROKEN_CHAIN:-}" ]; then
    if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$log"; then
        echo "$SCAN_NAME: passed in $seconds s"
        passed=1
    else
        echo "$SCAN_NAME: FAILED (exit $status) in $seconds s, see $log"
        failed=1
    fi
else
    failing=$(grep -oE "^FAIL chain [0-9]+" "$log" | awk '{print $3}' | tr '\n' ' ')
    if [ $status -ne 0 ] && [ "$failing" = "$SCAN_BROKEN_CHAIN " ]; then
        echo "$SCAN_NAME: passed, the broken chain $SCAN_BROKEN_CHAIN failed alone (exit $status) in $seconds s"
        passed=1
    else
        echo "$SCAN_NAME: FAILED, expected chain $SCAN_BROKEN_CHAIN alone to fail, got '${failing% }' (exit $status), see $log"
        failed=1
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
