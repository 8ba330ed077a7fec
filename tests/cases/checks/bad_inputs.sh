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
clock_design=${CLOCK_DESIGN:-$(ls -t "$flow"/7_route.odb "$flow"/8_final.odb "$flow"/9_eco.odb 2>/dev/null | head -n 1)}
clock_spef=${CLOCK_SPEF:-${clock_design%.odb}.spef}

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

# Expect a check to fail for one reason
# A failure for any other reason counts as a pass of the check.
fail_because() {
    local reason=$1
    shift
    local output status
    output=$("$@")
    status=$?
    echo "$output"
    if [ "$status" -ne 0 ] && ! grep -q -- "$reason" <<< "$output"; then
        echo "bad inputs: the check failed, but not with: $reason"
    fi
    [ "$status" -eq 0 ] || ! grep -q -- "$reason" <<< "$output"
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

# Hold the 32-lane workload to 400 cycles
# The schedule gives 463, so bench32-bad must fail on the cycle limit and
# not for a build or a mismatch. It builds its own bench, about 90 s.
expect_fail bench32-low-limit fail_because "BENCH FAIL a worst-case CU took" \
    make --no-print-directory bench32-bad BENCH32_DIR="$bad_dir/bench32"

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

# Lengthen one clock leaf
# A copy of the extraction gives the first leaf net of the tree 50 times
# its resistance and ground capacitance, as a detour of that length would,
# and the database is linked beside it. The check counts as failed only
# when its latest sink is a register on that leaf.
long_clock_wire() {
    local log=$bad_dir/long_clock_wire.check.run
    env CHECK_CORNER=ss checks/run_openroad.sh "CLOCK TREE" checks/clock_tree.tcl "$bad_dir/long_clock_wire.odb" | tee "$log"
    local status=${PIPESTATUS[0]}
    local latest
    latest=$(sed -n 's/^clock tree: earliest .*, latest \(.*\)\/CLK (flop)$/\1/p' "$log")
    echo "long clock wire: latest sink ${latest:-none}, $(wc -l < "$bad_dir/long_clock_wire.sinks") registers on the leaf"
    [ "$status" -eq 0 ] || [ -z "$latest" ] || ! grep -qxF "$latest" "$bad_dir/long_clock_wire.sinks"
}
if [ -n "$clock_design" ] && [ -f "$clock_design" ] && [ -f "$clock_spef" ]; then
    echo "bad input: long_clock_wire from $clock_spef"
    ln -sf "$(realpath "$clock_design")" "$bad_dir/long_clock_wire.odb"
    rm -f "$bad_dir/long_clock_wire.sinks"
    awk -v factor=50 -v sinks="$bad_dir/long_clock_wire.sinks" '
        /^\*[A-Z]/ { in_map = ($1 == "*NAME_MAP") }
        in_map && /^\*[0-9]+ / { name[$1] = $2; if (leaf == "" && $2 ~ /^clknet_leaf_/) leaf = $1 }
        $1 == "*D_NET" { inside = ($2 == leaf); section = ""; if (inside) $3 = $3 * factor }
        inside && $1 ~ /^\*(CONN|CAP|RES)$/ { section = $1 }
        inside && section == "*CONN" && $1 == "*I" && $2 ~ /:CLK$/ {
            split($2, part, ":")
            sink = (part[1] in name) ? name[part[1]] : part[1]
            gsub(/\\/, "", sink)
            print sink > sinks
        }
        inside && section == "*CAP" && NF == 3 { $3 = $3 * factor }
        inside && section == "*RES" && NF == 4 { $4 = $4 * factor }
        $1 == "*END" { inside = 0 }
        { print }
        END { if (leaf == "") exit 1 }
    ' "$clock_spef" > "$bad_dir/long_clock_wire.spef" && [ -s "$bad_dir/long_clock_wire.sinks" ]
    made=$?
else
    echo "bad inputs: no routed database with its SPEF for long_clock_wire"
    made=1
fi
if [ "$made" -eq 0 ]; then
    expect_fail clock-tree-long-wire long_clock_wire
else
    failed=$((failed + 1))
fi

# Add clock buffers after extraction
# The eight buffers of the port skew case go in front of a port register,
# and the old SPEF is read. Their nets have no parasitics, so the check
# must refuse to judge, and with no SPEF beside the copy it must fail too.
if make_bad late_clock "$clock_design" "$bad_dir/stale_clock_spef.odb"; then
    expect_fail clock-tree-stale-spef fail_because "clock nets lack parasitics" \
        env CHECK_CORNER=ss CHECK_SPEF="$clock_spef" checks/run_openroad.sh "CLOCK TREE" checks/clock_tree.tcl "$bad_dir/stale_clock_spef.odb"
    expect_fail clock-tree-no-spef fail_because "no extracted parasitics" \
        env CHECK_CORNER=ss checks/run_openroad.sh "CLOCK TREE" checks/clock_tree.tcl "$bad_dir/stale_clock_spef.odb"
else
    failed=$((failed + 2))
fi

echo "bad inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
