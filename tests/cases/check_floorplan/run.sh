#!/usr/bin/env bash
# Floorplan check against deliberately wrong inputs
set -u
good=$1
cases=tests/cases/check_floorplan
out=$(dirname "$good")/check_cases
mkdir -p "$out"

echo "check cases: writing the wrong layouts from $good"
if ! GOOD_DB=$good CASE_DIR=$out openroad -no_init -exit $cases/make_cases.tcl > "$out/make_cases.log" 2>&1; then
  tail -20 "$out/make_cases.log"
  echo "check cases: could not write the wrong layouts"
  exit 1
fi
grep -E '^[a-z0-9_]+: ' "$out/make_cases.log"

passed=0
failed=0

# Run the check and expect its verdict, with the named item failing when it should fail
expect() {
  local label=$1 database=$2 config=$3 item=$4
  openroad -python scripts/check_floorplan.py "$database" --config "$config" > "$out/$label.log" 2>&1
  local result=$?
  if [ -z "$item" ]; then
    if [ $result -eq 0 ]; then
      echo "PASS  $label: the check passes"
      passed=$((passed + 1))
    else
      grep '^FAIL' "$out/$label.log"
      echo "FAIL  $label: the check fails on the good layout"
      failed=$((failed + 1))
    fi
  elif [ $result -ne 0 ] && grep -q "^FAIL  $item" "$out/$label.log"; then
    echo "PASS  $label: the check fails with $(grep -m1 "^FAIL  $item" "$out/$label.log" | cut -c7-)"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: the check did not fail on $item (exit $result)"
    failed=$((failed + 1))
  fi
}

expect good "$good" flow/config.tcl ""
expect macro_orientation "$out/macro_orientation.odb" flow/config.tcl "macro/rx_row"
expect pin_side "$out/pin_side.odb" flow/config.tcl "pins/sides"
expect m7_band "$out/m7_band.odb" flow/config.tcl "keepout/m7_bands"
expect scan_chain "$out/scan_chain.odb" flow/config.tcl "scan/chain3"
expect wide_routing "$good" $cases/wide_routing.tcl "settings/routing_layers"
expect square_core "$good" $cases/square_core.tcl "outline/frozen"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
