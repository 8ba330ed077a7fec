#!/usr/bin/env bash
# Free-track check on faulty abstracts
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
lef=${1:-${VIEWS_DIR:-build/views}/atmr.lef}
bad_dir=${VIEWS_DIR:-build/views}/bad_lef
mkdir -p "$bad_dir"
passed=0
failed=0

if [ ! -f "$lef" ]; then
    echo "bad lef: no abstract at $lef (make views writes it)"
    echo "bad lef: 0 passed, 1 failed"
    exit 1
fi

# Pick a reserved track near the middle
# The same rule as the check's: every third track of the kit's M7 grid.
offset=$(sed -n 's/^ *make_tracks M7 .*-x_offset \([0-9.]*\) .*/\1/p' "$FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl")
width=$(awk '$1 == "SIZE" { print $2; exit }' "$lef")
height=$(awk '$1 == "SIZE" { print $4; exit }' "$lef")
if [ -z "$offset" ] || [ -z "$width" ] || [ -z "$height" ]; then
    echo "bad lef: no M7 track offset in the kit or no SIZE in $lef"
    echo "bad lef: 0 passed, 1 failed"
    exit 1
fi
track=$(awk -v offset="$offset" -v width="$width" 'BEGIN { printf "%.3f", offset + int((width / 2 - offset) / 0.192) * 0.192 }')
echo "bad lef: reserved track at $track um of $width um"

# Write the faulty copies
# A short obstruction crosses the track in the middle of the block, and a
# pin port of clk gets a piece of M7 on it. The check must pass on the
# hand-off abstract and fail on each copy.
awk -v track="$track" -v height="$height" '
    $0 == "  OBS" { in_obs = 1 }
    in_obs && $0 == "  END" {
        print "    LAYER M7 ;"
        printf "     RECT  %.3f %.3f %.3f %.3f ;\n", track - 0.1, height / 2, track + 0.1, height / 2 + 0.5
        in_obs = 0
    }
    { print }' "$lef" > "$bad_dir/obstruction.lef"
awk -v track="$track" '
    $0 == "  PIN clk" { in_pin = 1 }
    in_pin && $1 == "PORT" && !done {
        print
        print "      LAYER M7 ;"
        printf "        RECT  %.3f 1.0 %.3f 1.5 ;\n", track - 0.016, track + 0.016
        done = 1
        next
    }
    { print }' "$lef" > "$bad_dir/pin.lef"
for copy in obstruction pin; do
    if [ "$(diff "$lef" "$bad_dir/$copy.lef" | grep -c '^>')" -ne 2 ]; then
        echo "bad lef: the $copy copy did not get its M7 shape"
        failed=$((failed + 1))
    fi
done

# Run the check on one abstract
run_check() {
    local name=$1 path=$2
    checks/run_openroad.sh "FREE TRACKS" checks/free_tracks.tcl "$path" > "$bad_dir/$name.log" 2>&1
    local status=$?
    cp build/checks/logs/free_tracks.log "$bad_dir/$name.openroad.log" 2>/dev/null
    grep '^free_tracks: [0-9]* reserved tracks' "$bad_dir/$name.log"
    return $status
}

# Expect a pass on the hand-off abstract
echo "=== bad lef: hand-off abstract $lef"
if run_check good "$lef" && tail -n 1 "$bad_dir/good.log" | grep -q '^FREE TRACKS PASS$'; then
    echo "bad lef: hand-off abstract passed"
    passed=$((passed + 1))
else
    echo "bad lef: the check did not pass on the hand-off abstract: $(tail -n 1 "$bad_dir/good.log")"
    failed=$((failed + 1))
fi

# Expect each faulty copy to fail on the chosen track
# A crash or an unparsed line is not the failure that this test wants.
for copy in obstruction pin; do
    echo "=== bad lef: $copy across the track at $track um"
    if run_check "$copy" "$bad_dir/$copy.lef"; then
        echo "bad lef: $copy: the check PASSED on a faulty abstract"
        failed=$((failed + 1))
    elif grep -q "^free_tracks: reserved track at $track um blocked by" "$bad_dir/$copy.log" \
            && tail -n 1 "$bad_dir/$copy.log" | grep -q '^FREE TRACKS FAIL: 1 of [0-9]* reserved M7 tracks blocked$'; then
        echo "bad lef: $copy: failed as it must: $(grep "^free_tracks: reserved track at $track um" "$bad_dir/$copy.log")"
        passed=$((passed + 1))
    else
        echo "bad lef: $copy: the check failed for another reason: $(tail -n 1 "$bad_dir/$copy.log")"
        failed=$((failed + 1))
    fi
done

# Expect the stock abstract to fail on every track
# flow/views.tcl keeps the abstract as write_abstract_lef wrote it, before
# its M7 obstruction is replaced (the design review's case R10).
stock=$(dirname "$lef")/work/atmr.lef
echo "=== bad lef: stock abstract $stock"
if [ ! -f "$stock" ]; then
    echo "bad lef: stock abstract: not run, no $stock"
    failed=$((failed + 1))
elif run_check stock "$stock"; then
    echo "bad lef: stock abstract: the check PASSED on it"
    failed=$((failed + 1))
elif tail -n 1 "$bad_dir/stock.log" | grep -q -E '^FREE TRACKS FAIL: ([0-9]+) of \1 reserved M7 tracks blocked$'; then
    echo "bad lef: stock abstract: failed as it must: $(tail -n 1 "$bad_dir/stock.log")"
    passed=$((passed + 1))
else
    echo "bad lef: stock abstract: the check failed for another reason: $(tail -n 1 "$bad_dir/stock.log")"
    failed=$((failed + 1))
fi

echo "bad lef: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
