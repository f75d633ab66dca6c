#!/usr/bin/env bash
# Runs of a testbench on final netlists in the simulator, from an unknown state, driven by the
# NETLIST_BENCH_* variables. With NETLIST_BENCH_EXPECT=pass each run passes when the bench's last
# line is BENCH PASS; with fail, each run passes only when the bench fails it.
set -uo pipefail

mkdir -p "$NETLIST_BENCH_DIR"
libraries=()
for model in $NETLIST_BENCH_MODELS; do
    libraries+=(-v "$model")
done

passed=0
failed=0
for run in $NETLIST_BENCH_RUNS; do
    name=${run#+}
    name=${name//=/_}
    log="$NETLIST_BENCH_DIR/$name.log"
    start=$(date +%s)
    poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
        "${libraries[@]}" $NETLIST_BENCH_FILES --top "$NETLIST_BENCH_TOP" --seed "$NETLIST_BENCH_SEED" \
        "$run" "+period_ns=$NETLIST_BENCH_PERIOD" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    # The simulator's own lines start with "poppy:" and may follow the bench's last line.
    last=$(grep -v '^poppy:' "$log" | tail -n 1)
    errors=$(grep -m 1 -oE '^NOTE [0-9]+ errors' "$log" | awk '{print $2}')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
        verdict=pass
    elif [ "$last" = "BENCH FAIL" ]; then
        verdict=fail
    else
        verdict="no verdict (exit $status, last line: $last)"
    fi
    if [ "$verdict" = "$NETLIST_BENCH_EXPECT" ]; then
        echo "$run: $verdict as expected${errors:+, $errors errors}, in $seconds s"
        passed=$((passed + 1))
    else
        echo "$run: FAILED, $verdict where $NETLIST_BENCH_EXPECT was expected, see $log"
        grep -E "^ERROR" "$log" | head -n 5 | sed 's/^/  /'
        failed=$((failed + 1))
    fi
done

if [ $((passed + failed)) -eq 0 ]; then
    echo "no run was given"
    failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
