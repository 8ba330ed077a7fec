#!/usr/bin/env bash
# Testbench at 32 lanes
set -u -o pipefail

usage() {
    echo "usage: tb/bench32.sh OUT_DIR CYCLE_LIMIT [PLUSARGS]" >&2
    echo "  runs every bench run of design.json, or only the run given as PLUSARGS" >&2
    exit 2
}

fail() {
    echo "BENCH32 FAIL: $*"
    exit 1
}

[ $# -ge 2 ] || usage
out_dir=$1
limit=$2
only=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out_dir"

for tool in verilator jq timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# Read the sources and runs from design.json
mapfile -t design < <(jq -r '.files[]' design.json) || fail "design.json could not be read"
mapfile -t bench < <(jq -r '.bench.files[]' design.json) || fail "design.json has no bench files"
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json) || fail "design.json has no bench runs"
[ ${#design[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "design.json lists no sources or runs"
if [ -n "$only" ]; then
    runs=("$only")
fi

# Build the bench when a source is newer than the program
program=$out_dir/obj/bench
models=(tb/fakeram_256x128_model.v tb/icg_model.sv)
sources=("${models[@]}" "${design[@]}" "${bench[@]}" design.json tb/bench32.sh)
stale=0
[ -x "$program" ] || stale=1
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
    [ "$file" -nt "$program" ] && stale=1
done
if [ $stale -eq 1 ]; then
    echo "bench32: building with $(verilator --version), LANES = 32"
    start=$SECONDS
    rm -rf "$out_dir/obj"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DBENCH_LANES=32 \
        --top-module atmr_tb --prefix Vbench -o bench --Mdir "$out_dir/obj" \
        --output-groups 2 --output-split-cfuncs 1000 --build-jobs 2 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "${models[@]}" "${design[@]}" "${bench[@]}" \
        > "$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; fail "verilator stopped (see $out_dir/build.log)"; }
    echo "bench32: built in $((SECONDS - start)) s"
else
    echo "bench32: $program is up to date"
fi

# Run each bench run at the 1.0 ns period
log_dir=$out_dir/limit-$limit
mkdir -p "$log_dir"
passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' /' ',_')
    log=$log_dir/run.$name.log
    echo "bench32: run $args, limit $limit cycles per CU"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 300 "$program" $args +period_ns=1 +cu_limit="$limit" > "$log" 2>&1
    status=$?
    grep -E '^(FIGURE|BENCH)|longest interval|lanes, limit' "$log" | sed 's/^/bench32:   /'
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        echo "bench32: run $args passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "bench32: run $args FAILED (status $status, see $log)"
    fi
done

echo "bench32: $passed passed, $failed failed"
[ $failed -eq 0 ] && echo "BENCH32 PASS" || fail "$failed of ${#runs[@]} runs failed"
