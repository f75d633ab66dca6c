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
# SLICE BENCH
# The slice's own testbench, as its sign-off configuration lists it
read -r -a slice_rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/pbc_slice.json"))["files"]))')"
read -r -a slice_bench <<< "$(python3 -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/pbc_slice.toml", "rb"))["extra_bench"][0]["files"]))')"
mapfile -t slice_runs < <(python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/pbc_slice.toml", "rb"))["extra_bench"][0]["plusargs"]))')
if ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= +define+PBC_NORM_UNITS="$units" --top-module pbc_slice_tb -Mdir "$out/slice_obj" -o bench \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${slice_rtl[@]}" "${slice_bench[@]}" > "$out/slice_build.log" 2>&1; then
    tail -n 20 "$out/slice_build.log"
    failed=$((failed + ${#slice_runs[@]}))
    slice_runs=()
fi
for run in "${slice_runs[@]}"; do
    name=slice_${run#+}
    name=${name//=/_}
    name=${name// +/_}
    log="$out/$name.log"
    timeout 120 "$out/slice_obj/bench" $run +period_ns=9.042 > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "pass  slice $run"
    else
        failed=$((failed + 1))
        echo "FAIL  slice $run: $(grep -m 1 -iE 'error|fail' "$log")"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
