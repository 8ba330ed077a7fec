#!/usr/bin/env bash
# Checks on faulty inputs
# Each faulty input is made afresh from the newest flow output, and each
# check must fail on it with its own verdict.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
bad_dir=build/checks/bad
mkdir -p "$bad_dir"

flow=${CHECKS_FLOW:-${FLOW_DIR:-build/flow}}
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
missed=()
started=$SECONDS
echo "bad inputs: designs from $flow"

# Count a failed case
miss() {
    local name=$1
    shift
    echo "bad inputs: $name: FAILED: $*"
    failed=$((failed + 1))
    missed+=("$name")
}

# Build one faulty design
make_bad() {
    local kind=$1 source=$2 target=$3
    local log=$bad_dir/$(basename "${target%.*}").log
    if [ -z "$source" ] || [ ! -f "$source" ]; then
        echo "bad inputs: no source for $kind"
        return 1
    fi
    BAD_KIND=$kind BAD_SOURCE=$source BAD_TARGET=$target \
        timeout 1800 openroad -exit -no_init -no_splash -threads 2 tests/cases/checks/bad_inputs.tcl \
        > "$log" 2>&1
    grep '^bad input:' "$log"
    [ -f "$target" ] && tail -n 1 "$log" | grep -q '^bad input: wrote' \
        || { echo "bad inputs: $kind could not be built (see $log)"; return 1; }
}

# Judge one run of a check
# The run counts only when the check exits non-zero and prints the verdict
# line of its own judgment, and every reason line that ties the verdict to
# the fault. A runner's or tool's message (a missing file, a crash, a
# compile error, a time-out) matches neither, so it is a miss. Returns 0 for
# the wanted failure, 1 for a pass, 2 for no verdict, 3 for a verdict for
# another reason.
judge() {
    local name=$1 verdict=$2
    shift 2
    local reasons=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        reasons+=("$1")
        shift
    done
    shift
    local log=$bad_dir/$name.check.log
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    local took=$((SECONDS - start))
    local line
    line=$(grep -E -m 1 -- "$verdict" "$log")
    if [ "$status" -eq 0 ]; then
        echo "bad inputs: $name: the check PASSED on a faulty input after $took s: $(tail -n 1 "$log")"
        return 1
    fi
    if [ -z "$line" ]; then
        echo "bad inputs: $name: the check did not reach a verdict (status $status after $took s, see $log)"
        echo "bad inputs: $name:   last line: $(tail -n 1 "$log")"
        return 2
    fi
    local reason
    for reason in "${reasons[@]}"; do
        if ! grep -q -E -- "$reason" "$log"; then
            echo "bad inputs: $name: the check failed with '$line' after $took s, but no line matches '$reason' (see $log)"
            return 3
        fi
    done
    echo "bad inputs: $name: failed as it must in $took s: $line"
    for reason in "${reasons[@]}"; do
        echo "bad inputs: $name:   $(grep -E -m 1 -- "$reason" "$log")"
    done
    return 0
}

# Expect a check to fail with its verdict
expect_fail() {
    local name=$1
    echo "=== bad inputs: $name"
    judge "$@"
    case $? in
        0) passed=$((passed + 1)) ;;
        1) miss "$name" "the check passed on a faulty input" ;;
        2) miss "$name" "the check did not reach a verdict" ;;
        *) miss "$name" "the check failed for another reason than the fault" ;;
    esac
}

# Test the judge on checks that cannot run
# These runs must be judged as reaching no verdict. The first design file
# is missing, and the second is a database cut short, which openroad
# refuses to read. Both checks exit with a FAIL line that is not a verdict.
rm -f "$bad_dir/self_test_missing.odb"
if [ -n "$vt_design" ] && [ -f "$vt_design" ]; then
    head -c 4096 "$vt_design" > "$bad_dir/self_test_truncated.odb"
else
    printf 'not a database\n' > "$bad_dir/self_test_truncated.odb"
fi
for kind in missing truncated; do
    name=self-test-$kind-design
    echo "=== bad inputs: $name (the harness itself, on a check that cannot run)"
    judge "$name" '^VT FAIL: [0-9]+ failed item\(s\)$' -- \
        checks/run_openroad.sh VT checks/vt_share.tcl "$bad_dir/self_test_$kind.odb"
    if [ $? -eq 2 ]; then
        echo "bad inputs: $name: the harness counted the run as a miss, as it must"
        passed=$((passed + 1))
    else
        miss "$name" "the harness took a run without a verdict for something else"
    fi
done

# Corrupt ref_ready in RTL
# The copy of the reference loader ANDs an unknown into the D input of
# ref_ready, which shows once reset is released.
mkdir -p "$bad_dir/rtl"
sed "s/\(ref_ready <= rst_n && rst_reg_n && .*\);/\1 \&\& 1'bx;/" rtl/atmr_ref_loader.sv > "$bad_dir/rtl/atmr_ref_loader.sv"
if [ "$(diff rtl/atmr_ref_loader.sv "$bad_dir/rtl/atmr_ref_loader.sv" | grep -c '^>')" -eq 1 ]; then
    python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] if f == "rtl/atmr_ref_loader.sv" else f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"))' \
        "$bad_dir/rtl/atmr_ref_loader.sv" "$bad_dir/design_x_ready.json"
    expect_fail xprop-rtl-x-ready '^XPROP FAIL: (unknown control outputs after reset|time-out after .*) \(rtl\)$' \
        '^XPROP FAIL: unknown control outputs after reset \(rtl\)$' '^xprop: ref_ready unknown in [1-9][0-9]* cycles$' -- \
        checks/xprop.sh rtl "$bad_dir/design_x_ready.json"
else
    miss xprop-rtl-x-ready "the ref_ready line of rtl/atmr_ref_loader.sv was not found"
fi

# Hold the 32-lane workload to 400 cycles
# The schedule gives 463, so bench32-bad must fail on the cycle limit and
# not for a build or a mismatch. It builds its own bench, about 90 s.
expect_fail bench32-low-limit '^BENCH32 FAIL: 1 of 1 runs failed$' \
    '^bench32: +BENCH FAIL a worst-case CU took [0-9]+ cycles' -- \
    make --no-print-directory bench32-bad BENCH32_DIR="$bad_dir/bench32"

# Open ref_ready D
if make_bad open_ready_d "$synth_netlist" "$bad_dir/open_ready_d.v"; then
    expect_fail xprop-gates-open-d '^XPROP FAIL: (unknown control outputs after reset|time-out after .*) \(gates\)$' \
        '^XPROP FAIL: unknown control outputs after reset \(gates\)$' '^xprop: ref_ready unknown in [1-9][0-9]* cycles$' -- \
        checks/xprop.sh gates "$bad_dir/open_ready_d.v"
else
    miss xprop-gates-open-d "the faulty netlist could not be built"
fi

# Break chain 5
if make_bad open_scan_link "$scan_design" "$bad_dir/open_scan_link.odb"; then
    expect_fail scan-open_scan_link '^SCAN TRACE FAIL: [0-9]+ failed item\(s\)$' \
        '^scan: chain 5: broken: an open link' '^SCAN FAIL: the chains could not be traced$' -- \
        checks/scan.sh "$bad_dir/open_scan_link.odb"
else
    miss scan-open_scan_link "the faulty database could not be built"
fi

# Tie one scan enable of chain 9 low
# The trace passes, so the shift run must find the chain wrong.
if make_bad stuck_scan_enable "$scan_design" "$bad_dir/stuck_scan_enable.odb"; then
    expect_fail scan-stuck_scan_enable '^SCAN FAIL: [0-9]+ of 16 chains$' \
        '^SCAN TRACE PASS$' '^scan: chain  9: .*, ([1-9][0-9]* wrong, [0-9]+|[0-9]+ wrong, [1-9][0-9]*) unknown$' -- \
        checks/scan.sh "$bad_dir/stuck_scan_enable.odb"
else
    miss scan-stuck_scan_enable "the faulty database could not be built"
fi

# Move cells to SLVT
if make_bad slvt_heavy "$vt_design" "$bad_dir/slvt_heavy.odb"; then
    expect_fail vt-slvt-heavy '^VT FAIL: [0-9]+ failed item\(s\)$' \
        '^vt: failed: SLVT share [0-9.]+ % is above 28 %$' -- \
        checks/run_openroad.sh VT checks/vt_share.tcl "$bad_dir/slvt_heavy.odb"
else
    miss vt-slvt-heavy "the faulty database could not be built"
fi

# Cut the accumulator loop
extension=${loops_design##*.}
if make_bad register_in_loop "$loops_design" "$bad_dir/register_in_loop.$extension"; then
    expect_fail loops-register '^LOOPS FAIL: [0-9]+ failed item\(s\)$' \
        '^loops: failed: accumulator: u_cost\.ring\[0\]\[5\]\S* D is not reached from the head of bit 5 ' -- \
        checks/run_openroad.sh LOOPS checks/loops.tcl "$bad_dir/register_in_loop.$extension"
else
    miss loops-register "the faulty design could not be built"
fi

# Delay one port clock
if make_bad late_clock "$skew_design" "$bad_dir/late_clock.odb"; then
    expect_fail port-skew-late-clock '^PORT SKEW FAIL: [0-9]+ failed item\(s\)$' \
        '^port skew: failed: cmd: spread [0-9.]+ ps is above 30 ps at corner ss$' -- \
        env CHECK_CORNER=ss checks/run_openroad.sh "PORT SKEW" checks/port_skew.tcl "$bad_dir/late_clock.odb"
else
    miss port-skew-late-clock "the faulty database could not be built"
fi

# Turn a macro the wrong way
# An item that could not be checked reads differently, so the pair count
# must be there.
if make_bad turned_macro "$floorplan_design" "$bad_dir/turned_macro.odb"; then
    expect_fail floorplan-turned-macro '^FLOORPLAN CHECK FAIL \([0-9]+ items\)$' \
        '^FAIL  macro_pairs +[0-4] of 5 pairs face across' -- \
        env CHECK_DB="$bad_dir/turned_macro.odb" openroad -exit -no_init -no_splash flow/check_floorplan.tcl
else
    miss floorplan-turned-macro "the faulty database could not be built"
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
    if [ -n "$latest" ] && grep -qxF "$latest" "$bad_dir/long_clock_wire.sinks"; then
        echo "long clock wire: the latest sink $latest is on the lengthened leaf"
    else
        echo "long clock wire: latest sink ${latest:-none}, not one of the $(wc -l < "$bad_dir/long_clock_wire.sinks") registers on the leaf"
    fi
    return "$status"
}
if [ -z "$clock_design" ] || [ ! -f "$clock_design" ]; then
    miss clock-tree-long-wire "no routed database (7_route, 8_final or 9_eco) in $flow"
elif [ ! -f "$clock_spef" ]; then
    miss clock-tree-long-wire "no SPEF beside $clock_design ($clock_spef)"
else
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
    if [ $? -eq 0 ]; then
        expect_fail clock-tree-long-wire '^CLOCK TREE FAIL: [0-9]+ failed item\(s\)$' \
            '^long clock wire: the latest sink .* is on the lengthened leaf$' -- \
            long_clock_wire
    else
        miss clock-tree-long-wire "no clock leaf net with register sinks in $clock_spef"
    fi
fi

# Add clock buffers after extraction
# The eight buffers of the port skew case go in front of a port register,
# and the old SPEF is read. Their nets have no parasitics, so the check
# must refuse to judge, and with no SPEF beside the copy it must fail too.
if [ -z "$clock_design" ] || [ ! -f "$clock_design" ]; then
    miss clock-tree-stale-spef "no routed database (7_route, 8_final or 9_eco) in $flow"
    miss clock-tree-no-spef "no routed database (7_route, 8_final or 9_eco) in $flow"
elif ! make_bad late_clock "$clock_design" "$bad_dir/stale_clock_spef.odb"; then
    miss clock-tree-stale-spef "the faulty database could not be built"
    miss clock-tree-no-spef "the faulty database could not be built"
else
    if [ -f "$clock_spef" ]; then
        expect_fail clock-tree-stale-spef '^CLOCK TREE FAIL: [0-9]+ clock nets lack parasitics in ' -- \
            env CHECK_CORNER=ss CHECK_SPEF="$clock_spef" checks/run_openroad.sh "CLOCK TREE" checks/clock_tree.tcl "$bad_dir/stale_clock_spef.odb"
    else
        miss clock-tree-stale-spef "no SPEF beside $clock_design ($clock_spef)"
    fi
    rm -f "$bad_dir/stale_clock_spef.spef"
    expect_fail clock-tree-no-spef '^CLOCK TREE FAIL: no extracted parasitics: \S+ is missing' -- \
        env CHECK_CORNER=ss checks/run_openroad.sh "CLOCK TREE" checks/clock_tree.tcl "$bad_dir/stale_clock_spef.odb"
fi

# Put two short-edge gaps on M3 in a copy of the final layout
# tests/cases/checks/bad_spacing.py adds a bar and two stubs in a free
# spot near the middle of the die, 16 and 22 nm from the bar's long edge;
# the check must report the first.
spacing_gds=${SPACING_GDS:-$(ls -t "$flow"/9_vt.gds "$flow"/9_eco.gds "$flow"/8_final.gds 2>/dev/null | head -n 1)}
if [ -z "$spacing_gds" ] || [ ! -f "$spacing_gds" ]; then
    miss metal-spacing-short-edges "no final layout (8_final, 9_eco or 9_vt GDS) in $flow"
elif ${PYTHON_EXE:-python3} tests/cases/checks/bad_spacing.py "$spacing_gds" "$bad_dir/short_edges.gds" > "$bad_dir/short_edges.log" 2>&1; then
    grep '^bad input:' "$bad_dir/short_edges.log"
    expect_fail metal-spacing-short-edges '^METAL SPACING FAIL: ' \
        '^  M3 floor 16\.0 nm at ' -- \
        ${PYTHON_EXE:-python3} checks/metal_spacing.py "$bad_dir/short_edges.gds" atmr
else
    cat "$bad_dir/short_edges.log"
    miss metal-spacing-short-edges "the faulty layout could not be written"
fi

echo "bad inputs: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] || echo "bad inputs: failed cases: ${missed[*]}"
[ "$failed" -eq 0 ]
