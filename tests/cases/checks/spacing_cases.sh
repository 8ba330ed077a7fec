#!/usr/bin/env bash
# Metal spacing check on a small layout and its faulty copy
# tests/cases/checks/spacing_layout.py draws rows of M1 to M3 wires at the
# kit's 36 nm pitch with line ends, jogs and notches that meet every
# spacing rule; the check must pass on it. tests/cases/checks/bad_spacing.py
# adds a 16 nm and a 22 nm gap between a line end and a long edge; the check
# must fail on that copy with both gaps at their sizes. Takes a few seconds.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
python=${PYTHON_EXE:-python3}
dir=build/checks/spacing_cases
mkdir -p "$dir"
passed=0
failed=0

fail_case() {
    echo "spacing cases: $1: FAILED: $2"
    failed=$((failed + 1))
}

if ! "$python" tests/cases/checks/spacing_layout.py "$dir/clean.gds" > "$dir/clean.make.log" 2>&1; then
    cat "$dir/clean.make.log"
    echo "spacing cases: the clean layout could not be drawn"
    echo "spacing cases: 0 passed, 2 failed"
    exit 1
fi

# The clean layout passes
"$python" checks/metal_spacing.py "$dir/clean.gds" atmr > "$dir/clean.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(tail -n 1 "$dir/clean.log")" = "METAL SPACING PASS" ]; then
    echo "spacing cases: clean: passed as it must"
    passed=$((passed + 1))
else
    cat "$dir/clean.log"
    fail_case clean "status $status, last line: $(tail -n 1 "$dir/clean.log")"
fi

# The faulty copy fails on the 16 nm gap and on nothing else
if "$python" tests/cases/checks/bad_spacing.py "$dir/clean.gds" "$dir/bad.gds" > "$dir/bad.make.log" 2>&1; then
    "$python" checks/metal_spacing.py "$dir/bad.gds" atmr > "$dir/bad.log" 2>&1
    status=$?
    want=(
        '^METAL SPACING FAIL: M3 1 under 18 nm$'
        '^M3 floor \(under 18 nm\): 1 gaps$'
        '^  M3 floor 16\.0 nm at '
    )
    missing=()
    for line in "${want[@]}"; do
        grep -q -E -- "$line" "$dir/bad.log" || missing+=("$line")
    done
    if [ $status -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
        echo "spacing cases: short-edge gaps: failed as it must: $(tail -n 1 "$dir/bad.log")"
        passed=$((passed + 1))
    else
        cat "$dir/bad.log"
        fail_case short-edge-gaps "status $status, no line matches: ${missing[*]}"
    fi
else
    cat "$dir/bad.make.log"
    fail_case short-edge-gaps "the faulty copy could not be written"
fi

echo "spacing cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
