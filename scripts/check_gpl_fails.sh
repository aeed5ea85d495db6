#!/usr/bin/env bash
# Global placement checks on broken inputs
# Usage: check_gpl_fails.sh DATABASE SDC OUT_DIR, with PNR_SHELL naming the layout tool's command
set -u -o pipefail
database=$1
sdc=$2
out=$3
mkdir -p "$out"
good=0
bad=0

# Run the checks on one broken input and expect the named check to fail
expect_failure() {
    local name=$1 db=$2 constraints=$3 pattern=$4
    local log="$out/${name// /_}.log"
    echo "=== $name"
    if FLOW_DIR=$PWD/flow STAGE_INPUT=$db SDC_FILE=$constraints $PNR_SHELL -exit scripts/check_gpl.tcl > "$log" 2>&1; then
        echo "    passed, but should have failed (log $log)"
        bad=$((bad + 1))
    elif grep -q "^check failed: $pattern" "$log"; then
        grep -B4 "^check failed: $pattern" "$log" | grep -v "^check passed" | sed 's/^/    /'
        good=$((good + 1))
    else
        echo "    failed without '$pattern' (log $log)"
        grep "^check" "$log" | sed 's/^/    /'
        bad=$((bad + 1))
    fi
}

# Name a port that does not exist
cp "$sdc" "$out/unmatched.sdc"
echo 'set_output_delay 100 -clock clk [get_ports rd_datum*]' >> "$out/unmatched.sdc"
expect_failure "unmatched constraint" "$PWD/$database" "$PWD/$out/unmatched.sdc" "[0-9]* warnings while reading"

# Leave the read data outputs without a delay
grep -v 'set_output_delay.*rd_\*' "$sdc" > "$out/unconstrained.sdc"
expect_failure "unconstrained endpoint" "$PWD/$database" "$PWD/$out/unconstrained.sdc" "check_setup"

# Overlap two banks
FLOW_DIR=$PWD/flow STAGE_INPUT=$PWD/$database BROKEN_OUTPUT=$PWD/$out/macro.odb BREAK=macro \
    $PNR_SHELL -exit scripts/break_layout.tcl > "$out/break_macro.log" 2>&1 || { tail "$out/break_macro.log"; exit 1; }
expect_failure "illegal macro" "$PWD/$out/macro.odb" "$PWD/$sdc" "check_placement on the macros"

# Open one supply pin
FLOW_DIR=$PWD/flow STAGE_INPUT=$PWD/$database BROKEN_OUTPUT=$PWD/$out/supply.odb BREAK=supply \
    $PNR_SHELL -exit scripts/break_layout.tcl > "$out/break_supply.log" 2>&1 || { tail "$out/break_supply.log"; exit 1; }
expect_failure "unconnected supply" "$PWD/$out/supply.odb" "$PWD/$sdc" "[0-9]* supply pins are not connected"

echo "global placement checks on broken inputs: $good failed as they should, $bad did not"
test "$bad" -eq 0
