#!/bin/bash
# Broken views for the view check

set -u
def=$1
views=$2
work=$3
top=${VIEWS_TOP:-brunig_lcm}
timer=${VIEWS_TIMER:-sta -no_splash}
mkdir -p "$work"
passed=0

# Run the check on one broken view; it must fail
expect_failure() {
  local label=$1
  shift
  echo "check-views-fails: $label (log $work/$label.log)"
  python3 scripts/check_views.py --timer "$timer" "$@" > "$work/$label.log" 2>&1
  local status=$?
  grep -E '^check-views: (timing: [A-Z]+: [0-9]+ values|abstract: pin|constraints: [0-9]+ slacks|.*differ|FAIL|PASS)' "$work/$label.log" | head -12
  if [ $status -eq 0 ]; then
    echo "check-views-fails: $label: the check passed on a broken view"
    passed=$((passed + 1))
  else
    echo "check-views-fails: $label: refused, as it must be"
  fi
}

# Time the typical model in place of the slow one
expect_failure wrong_corner --parts timing --def "$def" --lef "$views/$top.lef" --netlist "$views/$top.v" \
  --sdc "$views/func_model.sdc" --corner SS "$views/${top}_tt.lib" "$views/${top}_ss.spef" --work "$work/wrong_corner"

# Move rd_valid by one M5 track in the abstract
awk '$1 == "PIN" && $2 == "rd_valid" { inside = 1 }
     inside && $1 == "RECT" && !moved { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); moved = 1 }
     $1 == "END" && $2 == "rd_valid" { inside = 0 }
     { print } END { exit !moved }' "$views/$top.lef" > "$work/${top}_moved_pin.lef" \
  || { echo "check-views-fails: no rd_valid pin to move"; exit 1; }
expect_failure moved_pin --parts abstract --def "$def" --lef "$work/${top}_moved_pin.lef" --work "$work/moved_pin"

# Count the hand-off port budgets from another register of the core clock
sed 's/-reference_pin \[get_pins {u_gather\.r2\\\[30\\\]$_DFF_P_\/CLK}\]/-reference_pin [get_pins {u_control.error_kind\\[0\\]$_SDFF_PP0_\/CLK}]/' \
  "$views/1200mhz/func.sdc" > "$work/func_moved_reference.sdc"
if cmp -s "$views/1200mhz/func.sdc" "$work/func_moved_reference.sdc"; then
  echo "check-views-fails: no reference pin to move in $views/1200mhz/func.sdc"
  exit 1
fi
expect_failure moved_reference --parts sdc --def "$def" --lef "$views/$top.lef" --db "${def%.def}.odb" \
  --sdc-pair func constraints/func.sdc "$work/func_moved_reference.sdc" \
  --sdc-pair shift constraints/shift.sdc "$views/1200mhz/shift.sdc" --signoff-corners "" --work "$work/moved_reference"

if [ $passed -ne 0 ]; then
  echo "check-views-fails: FAIL, $passed broken views passed"
  exit 1
fi
echo "check-views-fails: PASS, all three broken views refused"
