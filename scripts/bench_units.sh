#!/usr/bin/env bash
# Runs every testbench run with NORM_UNITS set to the first argument, so that throttling is exercised:
# the design file's runs and every [[extra_bench]] of each sign-off configuration, each built with its
# configuration's RTL and macro models.
set -u
units=${1:?units}
out=build/bench_units$units
mkdir -p "$out"
configs=(signoff/pbc_slice.toml signoff/pbc.toml)

# The clock gate's cell comes from the kit's own functional models.
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
passed=0
failed=0
declare -A built

# field(CONFIG, PYTHON EXPRESSION): a value from a configuration (c) and its design file (d)
field() {
    python3 -c "import json, sys, tomllib; c = tomllib.load(open('$1', 'rb')); d = json.load(open(c['design'])); print($2)"
}

# build_and_run(CONFIG, LABEL, TOP, FILES, RUNS...)
build_and_run() {
    local config=$1 label=$2 top=$3 files=$4
    shift 4
    local -a level_rtl models bench
    read -r -a level_rtl <<< "$(field "$config" '" ".join(d["files"])')"
    read -r -a models <<< "$(field "$config" '" ".join(f for m in c.get("macro", []) for f in m.get("model", []))')"
    read -r -a bench <<< "$files"
    # Runs of one bench on the same sources share one build.
    local key obj=$label
    key=$(printf '%s\n' "$top" "${models[@]}" "${level_rtl[@]}" "${bench[@]}" | sha256sum | cut -c 1-16)
    if [ -n "${built[$key]:-}" ]; then
        obj=${built[$key]}
    elif ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY= +define+PBC_NORM_UNITS="$units" --top-module "$top" -Mdir "$out/${obj}_obj" -o bench \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" "${level_rtl[@]}" "${bench[@]}" > "$out/${label}_build.log" 2>&1; then
        tail -n 20 "$out/${label}_build.log"
        echo "FAIL  $label: build failed, $# runs not run"
        failed=$((failed + $#))
        return
    else
        built[$key]=$label
    fi
    for run in "$@"; do
        local name=${label}_${run#+}
        name=${name//=/_}
        name=${name// +/_}
        local log="$out/$name.log"
        timeout 120 "$out/${obj}_obj/bench" $run +period_ns=9.042 > "$log" 2>&1
        # The simulator's own report lines start with "- " and follow the bench's last line.
        if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
            echo "pass  $label $run ($(grep -h '^FIGURE' "$log" | tr '\n' ' '))"
        else
            failed=$((failed + 1))
            echo "FAIL  $label $run: $(grep -m 1 -iE 'error|fail' "$log")"
        fi
    done
}

for config in "${configs[@]}"; do
    name=$(basename "$config" .toml)
    if [ "$name" != pbc_slice ]; then
        mapfile -t runs < <(field "$config" '"\n".join(d["bench"]["plusargs"])')
        build_and_run "$config" "$name" "$(field "$config" 'd["bench"]["top"]')" \
            "$(field "$config" '" ".join(d["bench"]["files"])')" "${runs[@]}"
    fi
    extra=$(field "$config" 'len(c.get("extra_bench", []))')
    for ((index = 0; index < extra; index++)); do
        mapfile -t runs < <(field "$config" "'\n'.join(c['extra_bench'][$index]['plusargs'])")
        build_and_run "$config" "${name}_extra$index" "$(field "$config" "c['extra_bench'][$index]['top']")" \
            "$(field "$config" "' '.join(c['extra_bench'][$index]['files'])")" "${runs[@]}"
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
