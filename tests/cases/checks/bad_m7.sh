#!/usr/bin/env bash
# Fill coupling rewrite on faulty SPEFs
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
bad_dir=${M7_BAD_DIR:-build/checks/bad_m7}
mkdir -p "$bad_dir"
python=${PYTHON:-python3}
passed=0
failed=0

# Write a small SPEF with the fill net
# Net a couples to the fill at two nodes (0.5 and 0.3 fF) and to net b
# at one (0.125 fF). The body of each variant follows from its name.
write_spef() {
    local variant=$1 path=$2
    {
        cat <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "atmr"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_a
*2 net_b
*3 m7_fill
*4 u_driver
*5 u_load

*D_NET *1 0.002
*CONN
*I *4:Y O *D BUFx2_ASAP7_75t_L
*I *5:A I *D BUFx2_ASAP7_75t_L
*CAP
1 *4:Y 0.0002
2 *1:1 0.0004
EOF
        case $variant in
            good)
                echo '3 *1:1 *3:7 0.0005'
                echo '4 *3:8 *1:2 0.0003'
                ;;
            unparsed)
                echo '3 *1:1 *3:7 0.0005'
                echo '4 *1:2 *3:8 0.25e-3 0.1'
                ;;
        esac
        cat <<'EOF'
5 *1:2 *2:1 0.000125
*RES
1 *4:Y *1:1 12.5
2 *1:1 *1:2 20.0
3 *1:2 *5:A 7.5
*END

*D_NET *2 0.000125
*CONN
*CAP
1 *2:1 *1:2 0.000125
*RES
1 *2:1 *2:2 3.0
*END

*D_NET *3 0.004
*CONN
*CAP
1 *3:7 0.003
EOF
        case $variant in
            good)
                echo '2 *3:7 *1:1 0.0005'
                echo '3 *3:8 *1:2 0.0003'
                ;;
        esac
        cat <<'EOF'
*RES
1 *3:7 *3:8 40.0
*END
EOF
    } > "$path"
}

# Run the rewrite on one variant
run_couple() {
    local variant=$1
    write_spef "$variant" "$bad_dir/$variant.spef"
    rm -f "$bad_dir/$variant.out.spef"
    "$python" flow/m7_couple.py --in "$bad_dir/$variant.spef" --out "$bad_dir/$variant.out.spef" --fill-net m7_fill \
        > "$bad_dir/$variant.log" 2>&1
}

# Expect the good SPEF to pass with both couplings doubled
# Net a keeps its coupling to net b, gains 0.8 fF in all and loses every
# reference to the fill net.
echo "=== bad m7: two couplings to the fill"
if ! run_couple good; then
    echo "bad m7: good: the rewrite FAILED: $(tail -n 1 "$bad_dir/good.log")"
    failed=$((failed + 1))
elif grep -q '^m7_couple: couplings doubled 2, coupling to the fill 0.8 fF, grounded at 1.6 fF$' "$bad_dir/good.log" \
        && grep -q '^m7_couple: capacitance added 0.8 fF$' "$bad_dir/good.log" \
        && grep -q '^\*D_NET \*1 0.0028$' "$bad_dir/good.out.spef" \
        && grep -q '^3 \*1:1 0.001$' "$bad_dir/good.out.spef" \
        && grep -q '^4 \*1:2 0.0006$' "$bad_dir/good.out.spef" \
        && grep -q '^5 \*1:2 \*2:1 0.000125$' "$bad_dir/good.out.spef" \
        && ! grep -q '\*3\b' "$bad_dir/good.out.spef"; then
    echo "bad m7: good: passed as it must: $(grep 'couplings doubled' "$bad_dir/good.log")"
    passed=$((passed + 1))
else
    echo "bad m7: good: the rewrite passed with other figures or lines:"
    cat "$bad_dir/good.log"
    failed=$((failed + 1))
fi

# Expect each faulty SPEF to fail for its own reason
# A failure for any other reason is a miss of this test.
expect_fail() {
    local variant=$1 reason=$2 text=$3
    echo "=== bad m7: $text"
    if run_couple "$variant"; then
        echo "bad m7: $variant: the rewrite PASSED on a faulty SPEF"
        failed=$((failed + 1))
    elif [ -f "$bad_dir/$variant.out.spef" ]; then
        echo "bad m7: $variant: the rewrite failed but wrote $bad_dir/$variant.out.spef"
        failed=$((failed + 1))
    elif grep -q -- "$reason" "$bad_dir/$variant.log"; then
        echo "bad m7: $variant: failed as it must: $(tail -n 1 "$bad_dir/$variant.log")"
        passed=$((passed + 1))
    else
        echo "bad m7: $variant: the rewrite failed for another reason: $(tail -n 1 "$bad_dir/$variant.log")"
        failed=$((failed + 1))
    fi
}
expect_fail none 'FAIL: .*none.spef: no coupling to the fill net m7_fill$' "no coupling to the fill"
expect_fail unparsed "FAIL: .*unparsed.spef: line 26: cannot parse '4 \*1:2 \*3:8 0.25e-3 0.1'$" "a coupling line with an extra field"

echo "bad m7: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
