#!/usr/bin/env bash
# Floorplan check on broken copies of a layout
# Usage: check_floorplan_fails.sh STAGE_PREFIX NETLIST OUT_DIR
set -u -o pipefail
stage=$1
netlist=$2
out=$3
sources=signoff/brunig_lcm.sources.toml
mkdir -p "$out"
good=0
bad=0

# Run the check on one broken copy and expect exactly the named check to fail
expect_failure() {
    local name=$1 def=$2 chains=$3 net=$4 toml=$5
    local log="$out/${name// /_}.log"
    echo "=== $name"
    if python3 scripts/check_floorplan.py --def "$def" --chains "$chains" --netlist "$net" --sources "$toml" > "$log" 2>&1; then
        echo "    passed, but should have failed (log $log)"
        bad=$((bad + 1))
    elif grep -q "^check failed: $name:" "$log"; then
        grep -B6 "^check failed: $name:" "$log" | sed 's/^/    /'
        good=$((good + 1))
    else
        echo "    failed without the '$name' check (log $log)"
        tail -3 "$log" | sed 's/^/    /'
        bad=$((bad + 1))
    fi
}

# Draw the die as a plain rectangle
sed -E 's/^DIEAREA .*;$/DIEAREA ( 0 0 ) ( 221000 221000 ) ;/' "$stage.def" > "$out/outline.def"
expect_failure "outline" "$out/outline.def" "$stage.chains" "$netlist" "$sources"

# Count every cell of the netlist twice
cat "$netlist" "$netlist" > "$out/twice.v"
expect_failure "utilization" "$stage.def" "$stage.chains" "$out/twice.v" "$sources"

# Turn the first bank from MY to R0
awk '!done && / fakeram_256x64 / { sub(/ FN ;/, " N ;"); done = 1 } { print }' "$stage.def" > "$out/macros.def"
expect_failure "macros" "$out/macros.def" "$stage.chains" "$netlist" "$sources"

# Move one inverter onto the first bank
bank=$(awk '/ fakeram_256x64 / { print $7, $8; exit }' "$stage.def")
awk -v at="$bank" '!done && / INVx1_ASAP7_75t_R \+ PLACED / { split(at, p, " "); sub(/\( [0-9-]+ [0-9-]+ \)/, "( " p[1] + 5000 " " p[2] + 20000 " )"); done = 1 } { print }' \
    "$stage.def" > "$out/keepouts.def"
expect_failure "keep-outs" "$out/keepouts.def" "$stage.chains" "$netlist" "$sources"

# Remove the taps of the row at y = 100.44 um
awk '/ TAPCELL_ASAP7_75t_R .*\( [0-9]+ 100440 \)/ { next } { print }' "$stage.def" > "$out/taps.def"
expect_failure "taps" "$out/taps.def" "$stage.chains" "$netlist" "$sources"

# Move rd_data[300] from the notch to the west edge
awk '/^    - rd_data\[300\] / { pin = 1 } pin && /FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 250 60000 )"); pin = 0 } { print }' \
    "$stage.def" > "$out/pins.def"
expect_failure "pins" "$out/pins.def" "$stage.chains" "$netlist" "$sources"

# Put the first flop of the ring chain into chain 0
python3 - "$stage.chains" "$out/chains.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
heads = [i for i, line in enumerate(lines) if line.startswith("chain ")]
ring = next(i for i in heads if "domain clk " not in lines[i])
moved = lines.pop(ring + 1)
lines.insert(heads[0] + 1, moved)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
expect_failure "scan chains" "$stage.def" "$out/chains.txt" "$netlist" "$sources"

# Put the pin of wr_valid on M8
awk '/^    - wr_valid / { pin = 1 } pin && /LAYER M4/ { sub(/LAYER M4/, "LAYER M8"); pin = 0 } { print }' "$stage.def" > "$out/layers.def"
expect_failure "layers" "$out/layers.def" "$stage.chains" "$netlist" "$sources"

# Shift the first VDD feed point off its strap
sed -E '0,/\["M9", [0-9.]+,/s//["M9", 0.500,/' "$sources" > "$out/sources.toml"
expect_failure "bump sources" "$stage.def" "$stage.chains" "$netlist" "$out/sources.toml"

echo "check floorplan on broken copies: $good failed as they should, $bad did not"
test "$bad" -eq 0
