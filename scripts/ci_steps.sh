#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
    local name="$1"
    shift
    echo "=== CI step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== CI step: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== CI step: $name FAILED in $((SECONDS - start)) s"
    fi
}

step model-self-test make --no-print-directory model-test
step vectors-up-to-date make --no-print-directory cases-check
step bank-schedule make --no-print-directory schedule
step flow-to-placement make --no-print-directory ci-flow
step signoff-function make --no-print-directory function
step bench-32-lanes make --no-print-directory bench32

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
