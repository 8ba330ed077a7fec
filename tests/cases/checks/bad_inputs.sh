#!/usr/bin/env bash
# Checks on faulty inputs
# Each faulty input is made afresh from the newest flow output, and each
# check must fail on it.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
bad_dir=build/checks/bad
mkdir -p "$bad_dir"

flow=${CHECKS_FLOW:-build/flow}
synth_netlist=${XPROP_NETLIST:-$flow/synth/atmr.v}
scan_design=${SCAN_DESIGN:-}
vt_design=${VT_DESIGN:-}
loops_design=${LOOPS_DESIGN:-}
skew_design=${SKEW_DESIGN:-}
floorplan_design=${FLOORPLAN_DESIGN:-}

passed=0
failed=0

# Build one faulty design
make_bad() {
    local kind=$1 source=$2 target=$3
    if [ -z "$source" ] || [ ! -f "$source" ]; then
        echo "bad inputs: no source for $kind"
        return 1
    fi
    BAD_KIND=$kind BAD_SOURCE=$source BAD_TARGET=$target \
        timeout 1800 openroad -exit -no_init -no_splash -threads 2 tests/cases/checks/bad_inputs.tcl \
        > "$bad_dir/$kind.log" 2>&1
    grep '^bad input:' "$bad_dir/$kind.log"
    [ -f "$target" ] && tail -n 1 "$bad_dir/$kind.log" | grep -q '^bad input: wrote'
}

# Expect a check to fail
expect_fail() {
    local name=$1
    shift
    echo "=== bad inputs: $name"
    if "$@" > "$bad_dir/$name.check.log" 2>&1; then
        echo "bad inputs: $name: the check PASSED on a faulty input"
        failed=$((failed + 1))
    else
        echo "bad inputs: $name: failed as it must: $(grep -E '(PASS|FAIL)' "$bad_dir/$name.check.log" | tail -n 1)"
        passed=$((passed + 1))
    fi
}

# Corrupt ref_ready in RTL
# The copy of the reference loader ANDs an unknown into the D input of
# ref_ready, which shows once reset is released.
mkdir -p "$bad_dir/rtl"
sed "s/\(ref_ready <= rst_n && rst_reg_n && .*\);/\1 \&\& 1'bx;/" rtl/atmr_ref_loader.sv > "$bad_dir/rtl/atmr_ref_loader.sv"
if [ "$(diff rtl/atmr_ref_loader.sv "$bad_dir/rtl/atmr_ref_loader.sv" | grep -c '^>')" -eq 1 ]; then
    python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] if f == "rtl/atmr_ref_loader.sv" else f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"))' \
        "$bad_dir/rtl/atmr_ref_loader.sv" "$bad_dir/design_x_ready.json"
    expect_fail xprop-rtl-x-ready checks/xprop.sh rtl "$bad_dir/design_x_ready.json"
else
    echo "bad inputs: the ref_ready line of rtl/atmr_ref_loader.sv was not found"
    failed=$((failed + 1))
fi

# Open ref_ready D
if make_bad open_ready_d "$synth_netlist" "$bad_dir/open_ready_d.v"; then
    expect_fail xprop-gates-open-d checks/xprop.sh gates "$bad_dir/open_ready_d.v"
else
    failed=$((failed + 1))
fi

# Break the scan chains
for kind in open_scan_link stuck_scan_enable; do
    if make_bad $kind "$scan_design" "$bad_dir/$kind.odb"; then
        expect_fail scan-$kind checks/scan.sh "$bad_dir/$kind.odb"
    else
        failed=$((failed + 1))
    fi
done

# Move cells to SLVT
if make_bad slvt_heavy "$vt_design" "$bad_dir/slvt_heavy.odb"; then
    expect_fail vt-slvt-heavy checks/run_openroad.sh VT checks/vt_share.tcl "$bad_dir/slvt_heavy.odb"
else
    failed=$((failed + 1))
fi

# Cut the accumulator loop
extension=${loops_design##*.}
if make_bad register_in_loop "$loops_design" "$bad_dir/register_in_loop.$extension"; then
    expect_fail loops-register checks/run_openroad.sh LOOPS checks/loops.tcl "$bad_dir/register_in_loop.$extension"
else
    failed=$((failed + 1))
fi

# Delay one port clock
if make_bad late_clock "$skew_design" "$bad_dir/late_clock.odb"; then
    expect_fail port-skew-late-clock env CHECK_CORNER=ss checks/run_openroad.sh "PORT SKEW" checks/port_skew.tcl "$bad_dir/late_clock.odb"
else
    failed=$((failed + 1))
fi

# Turn a macro the wrong way
if make_bad turned_macro "$floorplan_design" "$bad_dir/turned_macro.odb"; then
    expect_fail floorplan-turned-macro env CHECK_DB="$bad_dir/turned_macro.odb" openroad -exit -no_init -no_splash flow/check_floorplan.tcl
else
    failed=$((failed + 1))
fi

echo "bad inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
