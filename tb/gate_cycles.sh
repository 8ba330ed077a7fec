#!/usr/bin/env bash
# Worst-case CU cycles on a netlist
set -u -o pipefail

usage() {
    echo "usage: tb/gate_cycles.sh OUT_DIR NETLIST.v|DATABASE.odb|rtl [PLUSARGS]" >&2
    exit 2
}

fail() {
    echo "GATE CYCLES FAIL: $*"
    exit 1
}

[ $# -ge 2 ] || usage
out_dir=$(realpath -m "$1")
source_file=$2
shift 2
[ -n "$source_file" ] || fail "no netlist given (no final netlist found in the flow folder?)"
[ "$source_file" = rtl ] || source_file=$(realpath -m "$source_file")
script=$(realpath "$0")
root=$(dirname "$script")/..
cd "$root"
build_timeout=${GATE_CYCLES_BUILD_TIMEOUT:-3600}
run_timeout=${GATE_CYCLES_TIMEOUT:-1800}

for tool in verilator jq tclsh timeout sha1sum; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# Build the models
echo "gate cycles: cell models from the installed kit"
mkdir -p "$out_dir"
tclsh checks/cell_models.tcl "$out_dir/models" > "$out_dir/models.log" 2>&1 \
    || { cat "$out_dir/models.log"; fail "cell models could not be built"; }
mapfile -t models < "$out_dir/models/models.f"
[ ${#models[@]} -gt 0 ] || fail "the model list $out_dir/models/models.f is empty"

# Collect the design
case $source_file in
    rtl)
        label=rtl
        work_dir=$out_dir/rtl
        mkdir -p "$work_dir"
        mapfile -t design < <(jq -r '.files[]' design.json) || fail "design.json could not be read"
        [ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
        echo "gate cycles: RTL from design.json, ${#design[@]} files"
        ;;
    *.v|*.odb)
        label=gate
        work_dir=$out_dir/gates
        mkdir -p "$work_dir"
        [ -f "$source_file" ] || fail "$source_file is missing"
        netlist=$source_file
        if [[ $source_file == *.odb ]]; then
            command -v openroad >/dev/null || fail "openroad is not installed"
            netlist=$work_dir/netlist.v
            echo "gate cycles: writing the netlist of $source_file"
            timeout 1200 openroad -exit -no_init -no_splash -threads 2 \
                <(printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$source_file" "$netlist") \
                > "$work_dir/write_verilog.log" 2>&1 || fail "openroad could not write the netlist (see $work_dir/write_verilog.log)"
        fi
        grep -q '^module atmr\b' "$netlist" || fail "$netlist holds no module atmr"
        design=("$netlist")
        echo "gate cycles: netlist $netlist, $(grep -c '_ASAP7_75t_' "$netlist") cell instances"
        ;;
    *)
        usage
        ;;
esac
mapfile -t bench < <(jq -r '.bench.files[]' design.json) || fail "design.json has no bench files"
[ ${#bench[@]} -gt 0 ] || fail "design.json lists no bench files"
period=$(jq -r '.clocks[0].period_ns' design.json)
[[ $period =~ ^[0-9.]+$ ]] || fail "design.json gives no clock period"

# Build the bench when any source changed
# A hash of the contents decides, because a later netlist may keep the name
# and the date of the one before.
sources=("${models[@]}" "${design[@]}" "${bench[@]}")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
key=$({ verilator --version; sha1sum "$script" "${sources[@]}"; } | sha1sum | cut -d ' ' -f 1)
program=$work_dir/obj/bench
if [ -x "$program" ] && [ "$(cat "$work_dir/obj/key" 2>/dev/null)" = "$key" ]; then
    echo "gate cycles: $program is up to date"
else
    echo "gate cycles: building with $(verilator --version), time-out $build_timeout s"
    start=$SECONDS
    rm -rf "$work_dir/obj"
    timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-assign unique --x-initial unique \
        --top-module atmr_tb --prefix Vbench -o bench --Mdir "$work_dir/obj" \
        --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "${models[@]}" "${design[@]}" "${bench[@]}" \
        > "$work_dir/build.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "the build timed out after $build_timeout s"
    [ $status -eq 0 ] && [ -x "$program" ] || { tail -n 20 "$work_dir/build.log"; fail "verilator stopped with status $status (see $work_dir/build.log)"; }
    echo "$key" > "$work_dir/obj/key"
    echo "gate cycles: built in $((SECONDS - start)) s"
fi

# Run the workload
# A netlist starts with random flip-flops and memories, so that only the
# reset sets its state. The RTL starts from zeros, because its assertions
# already sample in the cycles before the reset acts.
# The bench holds scan_en and scan_in at 0 throughout.
seed=${GATE_CYCLES_SEED:-1}
start_values=()
if [ $label = gate ]; then
    start_values=(+verilator+rand+reset+2 +verilator+seed+"$seed")
fi
log=$work_dir/workload.log
echo "gate cycles: run +test=workload${*:+ $*} at $period ns, ${start_values[*]:-zero start}, time-out $run_timeout s"
start=$SECONDS
timeout "$run_timeout" "$program" "${start_values[@]}" +test=workload "$@" +period_ns="$period" > "$log" 2>&1
status=$?
grep -E '^atmr_tb: (case |cycle [0-9]+ result|[0-9]+ CUs|[0-9]+ lanes)|^(FIGURE|BENCH)|^atmr_tb: result|%Error|walltime|allocated' "$log" \
    | sed 's/^/gate cycles:   /'
[ $status -ne 124 ] || fail "the run timed out after $run_timeout s (see $log)"
echo "gate cycles: run ended with status $status after $((SECONDS - start)) s"

# Read the verdict
! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" || fail "the bench failed (see $log)"
[ $status -eq 0 ] || fail "the bench stopped with status $status (see $log)"
grep -q '^BENCH PASS$' "$log" || fail "the bench printed no verdict (see $log)"
figures=$(grep -cE '^FIGURE cu_cycles [0-9]+$' "$log")
[ "$figures" -eq 1 ] || fail "the bench printed $figures cycle figures, one expected (see $log)"
cycles=$(grep -E '^FIGURE cu_cycles [0-9]+$' "$log" | cut -d ' ' -f 3)
echo "FIGURE ${label}_cu_cycles $cycles"
echo "GATE CYCLES PASS"
