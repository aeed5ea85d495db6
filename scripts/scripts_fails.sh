#!/usr/bin/env bash
# Own sign-off scripts on broken inputs
# Usage: scripts_fails.sh NETLIST DEF CHAINS OUT_DIR
set -u -o pipefail
netlist=$1
def=$2
chains=$3
out=$4
mkdir -p "$out"
good=0
bad=0

# Run one make target on a broken input and expect it to fail with the given line
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local log="$out/$name.log"
    echo "=== $name: make $*"
    if make --no-print-directory "$@" > "$log" 2>&1; then
        echo "    passed, but should have failed (log $log)"
        bad=$((bad + 1))
    elif grep -q -- "$pattern" "$log"; then
        grep -- "$pattern" "$log" | head -4 | sed 's/^/    /'
        tail -1 "$log" | sed 's/^/    /'
        good=$((good + 1))
    else
        echo "    failed without '$pattern' (log $log)"
        tail -3 "$log" | sed 's/^/    /'
        bad=$((bad + 1))
    fi
}

# Swap the scan inputs of two flops of chain 3
python3 scripts/swap_scan_inputs.py --netlist "$netlist" --chains "$chains" --output "$out/swapped_si.v"
expect_failure scan-shift "chain 3 .* mismatches [1-9]" scan-shift LAYOUT_NETLIST="$out/swapped_si.v" \
    SCRIPTS_WORK="$out/work"

# Take the reset out of the read data unit
expect_failure xcheck "rd_valid unknown in [1-9]" xcheck LAYOUT_NETLIST="$netlist" \
    XCHECK_WITHOUT_RESET=rtl/lcm_read_data.v XCHECK_WORK="$out/xcheck"

# Turn the three most common logic cells into SLVT
sed -E 's/ (AO32x1|INVx1|OA332x1)_ASAP7_75t_[RL] / \1_ASAP7_75t_SL /' "$def" > "$out/slvt.def"
expect_failure slvt-share "over the limit" slvt-share LAYOUT_DEF="$out/slvt.def"

# Hold the clock skew to 20 ps
expect_failure clock-skew "clock-skew: .*: skew .* over the limit" clock-skew LAYOUT_DEF="$def" SKEW_LIMIT_PS=20 \
    SCRIPTS_WORK="$out/work"

# Hold the scaled drop to a tenth of a percent
expect_failure ir-scaled "ir-scaled: V[DS]* drops" ir-scaled LAYOUT_DEF="$def" IR_LIMIT_PCT=0.1 \
    SCRIPTS_WORK="$out/work"

# Compare the power virus's last power run with itself
expect_failure power-compare "does not draw more" power-compare POWER_REUSE=1 \
    POWER_HIGHER=test=virus POWER_LOWER=test=virus SCRIPTS_WORK="$out/work"

# Take one spare island out of the layout
sed '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_5_/d}' "$def" > "$out/no_island.def"
expect_failure spare-reach "66 islands found, the plan has 67" spare-reach LAYOUT_DEF="$out/no_island.def"

# Use the spare flops of islands 10 to 19 by moving their D pins onto the tie net of island 9
used_pins=$(printf '( spare_1%d_flop_0 D ) ' 0 1 2 3 4 5 6 7 8 9)
sed -E 's/ \( spare_1[0-9]_flop_0 D \)//' "$def" | sed "/^ *- spare_9_low /s/( spare_9_tie L ) /&$used_pins/" > "$out/used_flops.def"
expect_failure spare-reach-used "free flop reach .* over" spare-reach LAYOUT_DEF="$out/used_flops.def"

echo "scripts on broken inputs: $good failed as they should, $bad did not"
if [ "$bad" -ne 0 ]; then
    echo "scripts-fails: FAIL"
    exit 1
fi
echo "scripts-fails: PASS"
