#!/usr/bin/env bash
# Scan data hold proof against deliberately wrong inputs
set -u
netlist=$1
out=$2
cases=tests/cases/scan_data_hold
sdc=constraints/shift.sdc
mkdir -p "$out"

echo "scan data hold cases: writing the wrong inputs into $out"
if ! python3 $cases/make_cases.py --sdc $sdc --netlist "$netlist" --out "$out" > "$out/make_cases.log" 2>&1; then
  tail -20 "$out/make_cases.log"
  echo "scan data hold cases: could not write the wrong inputs"
  exit 1
fi

passed=0
failed=0

# Run the proof and expect its verdict, with the given reason when it should fail
expect() {
  local label=$1 reason=$2
  shift 2
  python3 scripts/scan_data_hold.py "$@" > "$out/$label.log" 2>&1
  local result=$?
  if [ -z "$reason" ]; then
    if [ $result -eq 0 ] && grep -q '^SCAN DATA HOLD PASS' "$out/$label.log"; then
      echo "PASS  $label: the proof passes"
      passed=$((passed + 1))
    else
      grep '^SCAN DATA HOLD' "$out/$label.log"
      echo "FAIL  $label: the proof fails on the good input (exit $result)"
      failed=$((failed + 1))
    fi
  elif [ $result -ne 0 ] && grep '^SCAN DATA HOLD FAIL' "$out/$label.log" | grep -qF -- "$reason"; then
    echo "PASS  $label: the proof fails with$(grep -m1 '^SCAN DATA HOLD FAIL' "$out/$label.log" | cut -c21-)"
    passed=$((passed + 1))
  else
    grep '^SCAN DATA HOLD' "$out/$label.log"
    echo "FAIL  $label: the proof did not fail on '$reason' (exit $result)"
    failed=$((failed + 1))
  fi
}

expect good "" --sdc $sdc --netlist "$netlist"
expect data_follows "follows D" --sdc $sdc --netlist "$netlist" --liberty "$out/data_follows.lib"
expect enable_inverted "SE at 0 does not select the data input" --sdc $sdc --netlist "$netlist" --liberty "$out/enable_inverted.lib"
expect output_reads_data "reads D, not the flop's state alone" --sdc $sdc --netlist "$netlist" --liberty "$out/output_reads_data.lib"
expect no_enable "has no input pin SE" --sdc $sdc --netlist "$netlist" --liberty "$out/no_enable.lib"
expect waived_scan_input "is not the data input D" --sdc "$out/waived_scan_input.sdc" --netlist "$netlist"
expect unmarked "marks no set_false_path -hold" --sdc "$out/unmarked.sdc" --netlist "$netlist"
expect missing_pin "ingress.buffer_data[999]_reg is not in" --sdc "$out/missing_pin.sdc" --netlist "$netlist"
expect enable_free "does not hold scan_en at 1" --sdc "$out/enable_free.sdc" --netlist "$netlist"
expect enable_from_logic "which does not pass scan_en on" --sdc $sdc --netlist "$out/enable_from_logic.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
