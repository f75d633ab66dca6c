#!/usr/bin/env bash
set -uo pipefail

mkdir -p "$MBIST_DIR"
libraries=()
for model in $MBIST_MODELS; do
    libraries+=(-v "$model")
done

passed=0
failed=0

# fault_plusargs(MEMORY:WORD:BIT:VALUE:PORT)
fault_plusargs() {
    local memory word bit value port
    IFS=: read -r memory word bit value port <<< "$1"
    echo "+fault_memory=$memory +fault_word=$word +fault_bit=$bit +fault_value=$value +fault_port=$port +rerun"
}

# simulate(NAME, PLUSARGS..): one compile and run of the bench, leaving NAME.log
simulate() {
    local name=$1
    shift
    log="$MBIST_DIR/$name.log"
    local start=$(date +%s)
    poppy sim --threads "${MBIST_THREADS:-2}" --build-threads "${MBIST_THREADS:-2}" --timescale 1ns/1ps \
        -DFUNCTIONAL -DUNIT_DELAY= -nospecify "${libraries[@]}" $MBIST_FILES --top "$MBIST_BENCH" \
        --seed "$MBIST_SEED" "$@" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(grep -m 1 -oE "^run: BIST_RESULT [0-9a-f]+" "$log" | awk '{print $3}')
    cycles=$(grep -m 1 -oE "^cycles from request to bist_done: [0-9]+" "$log" | awk '{print $NF}')
    grep -E "^(FAIL|fault:)|ERROR|Error|error:" "$log" | sed 's/^/  /' | head -n 20
}

# CLEAN AND FAULT RUNS
# A run passes when the bench says so: every macro's bit as expected, pins and cycles within the
# interface's rules, and after a fault a clean second run.
for run in $MBIST_RUNS; do
    name=${run%%:*}
    plusargs=()
    if [ "$name" != "$run" ]; then
        read -r -a plusargs <<< "$(fault_plusargs "${run#*:}")"
    fi
    simulate "$name" "${plusargs[@]}"
    if [ $status -eq 0 ] && grep -q "^MBIST PASS" "$log"; then
        echo "$name: passed, BIST_RESULT ${result:-none}, $cycles cycles, in $seconds s"
        passed=$((passed + 1))
    else
        echo "$name: FAILED (exit $status), BIST_RESULT ${result:-none}, see $log"
        failed=$((failed + 1))
    fi
done

# WRONG EXPECTATION
# A fault run told to expect another BIST_RESULT. It passes only when the bench fails on that
# register and on nothing else.
for run in ${MBIST_WRONG_RUNS:-}; do
    IFS=: read -r name memory word bit value port expected <<< "$run"
    read -r -a plusargs <<< "$(fault_plusargs "$memory:$word:$bit:$value:$port")"
    simulate "$name" "${plusargs[@]}" "+expect_result=$expected"
    failures=$(grep -c "^FAIL" "$log")
    if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -q "^FAIL run: BIST_RESULT" "$log"; then
        echo "$name: passed, the bench failed BIST_RESULT ${result:-none} against the wrong $expected (exit $status) in $seconds s"
        passed=$((passed + 1))
    else
        echo "$name: FAILED, expected one BIST_RESULT failure, got $failures failures (exit $status), see $log"
        failed=$((failed + 1))
    fi
done

if [ $((passed + failed)) -eq 0 ]; then
    echo "no MBIST run was given"
    failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
