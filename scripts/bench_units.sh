#!/usr/bin/env bash
# Runs every testbench run with NORM_UNITS set to the first argument, so that throttling is exercised.
set -u
units=${1:?units}
out=build/bench_units$units
mkdir -p "$out"

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/pbc.json"))["files"]))')"
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/pbc.json"))["bench"]["files"]))')"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/pbc.json"))["bench"]["plusargs"]))')

# BUILD
# The clock gate's cell comes from the kit's own functional models.
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= +define+PBC_NORM_UNITS="$units" --top-module pbc_tb -Mdir "$out/obj" -o bench \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram/*.v "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run#+}
    name=${name//=/_}
    log="$out/$name.log"
    timeout 120 "$out/obj/bench" $run +period_ns=9.042 > "$log" 2>&1
    # The simulator's own report lines start with "- " and follow the bench's last line.
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "pass  $run ($(grep -h '^FIGURE' "$log" | tr '\n' ' '))"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m 1 -iE 'error|fail' "$log")"
    fi
done

# EXTRA BENCHES
# Every [[extra_bench]] of each sign-off configuration, built with its level's RTL and macro models
for config in signoff/pbc_slice.toml signoff/pbc.toml; do
    read -r -a level_rtl <<< "$(python3 -c "import json, tomllib; c = tomllib.load(open('$config', 'rb')); print(' '.join(json.load(open(c['design']))['files']))")"
    read -r -a models <<< "$(python3 -c "import tomllib; c = tomllib.load(open('$config', 'rb')); print(' '.join(f for m in c.get('macro', []) for f in m.get('model', [])))")"
    extra=$(python3 -c "import tomllib; print(len(tomllib.load(open('$config', 'rb')).get('extra_bench', [])))")
    for ((index = 0; index < extra; index++)); do
        top=$(python3 -c "import tomllib; print(tomllib.load(open('$config', 'rb'))['extra_bench'][$index]['top'])")
        read -r -a extra_files <<< "$(python3 -c "import tomllib; print(' '.join(tomllib.load(open('$config', 'rb'))['extra_bench'][$index]['files']))")"
        mapfile -t extra_runs < <(python3 -c "import tomllib; print('\n'.join(tomllib.load(open('$config', 'rb'))['extra_bench'][$index]['plusargs']))")
        if ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL -DUNIT_DELAY= +define+PBC_NORM_UNITS="$units" --top-module "$top" -Mdir "$out/${top}_obj" -o bench \
                "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" "${level_rtl[@]}" "${extra_files[@]}" > "$out/${top}_build.log" 2>&1; then
            tail -n 20 "$out/${top}_build.log"
            failed=$((failed + ${#extra_runs[@]}))
            continue
        fi
        for run in "${extra_runs[@]}"; do
            name=${top}_${run#+}
            name=${name//=/_}
            name=${name// +/_}
            log="$out/$name.log"
            timeout 120 "$out/${top}_obj/bench" $run +period_ns=9.042 > "$log" 2>&1
            if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
                passed=$((passed + 1))
                echo "pass  $top $run"
            else
                failed=$((failed + 1))
                echo "FAIL  $top $run: $(grep -m 1 -iE 'error|fail' "$log")"
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
