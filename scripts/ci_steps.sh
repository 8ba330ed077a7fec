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

# Start the flow to placement beside the other steps
# Global placement takes most of CI's time, while the testbench steps use
# little of the machine. Here it runs at 12 threads and without the
# placer's timing-driven iterations, which keeps CI under 30 minutes;
# what CI judges after it (constraints, taps, floorplan) does not depend
# on them.
mkdir -p build
flow_log=build/ci_flow.log
flow_start=$SECONDS
FLOW_THREADS=12 GPL_TIMING_DRIVEN=0 make --no-print-directory ci-flow >"$flow_log" 2>&1 &
flow_pid=$!

step model-self-test make --no-print-directory model-test
step vectors-up-to-date make --no-print-directory cases-check
step bank-schedule make --no-print-directory schedule
step signoff-function make --no-print-directory function
step bench-32-lanes make --no-print-directory bench32
step metal-spacing-cases make --no-print-directory check-spacing-cases

# Wait for the flow and count it
echo "=== CI step: flow-to-placement"
wait "$flow_pid"
flow_status=$?
cat "$flow_log"
if [ "$flow_status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== CI step: flow-to-placement passed in $((SECONDS - flow_start)) s"
else
    failed=$((failed + 1))
    failures+=("flow-to-placement")
    echo "=== CI step: flow-to-placement FAILED in $((SECONDS - flow_start)) s"
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
