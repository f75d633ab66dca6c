#!/usr/bin/env bash
set -uo pipefail

mkdir -p "$XCHECK_DIR"
libraries=()
for model in $XCHECK_MODELS; do
    libraries+=(-v "$model")
done

passed=0
failed=0
signatures=()

# run(NAME, OPTIONS..): one simulation, passed when the bench says so and exits 0
run() {
    local name=$1
    shift
    local log="$XCHECK_DIR/$name.log"
    local start=$(date +%s)
    poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${libraries[@]}" $XCHECK_FILES \
        --top "$XCHECK_BENCH" --seed "$XCHECK_SEED" "$@" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    grep -E "^(X on|checked|pix_ready first|signature)|Error|error:" "$log" | sed 's/^/  /' | head -n 40
    if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log"; then
        echo "$name: passed in $seconds s"
        passed=$((passed + 1))
        signatures+=("$(grep -m 1 "^signature" "$log")")
    else
        echo "$name: FAILED (exit $status) in $seconds s, see $log"
        failed=$((failed + 1))
    fi
}

run four_state
run two_state_random --two-state=random:"$XCHECK_SEED" --two-state-module "$XCHECK_PART"

# Outputs sampled from the random start must equal those from the all-X start.
if [ ${#signatures[@]} -eq 2 ] && [ "${signatures[0]}" = "${signatures[1]}" ]; then
    echo "same_outputs: passed"
    passed=$((passed + 1))
else
    echo "same_outputs: FAILED, the two runs' outputs differ or a run failed"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
