#!/usr/bin/env bash
# Receive pin slacks against broken timings and a wrong layout
set -u
if [ $# -ne 3 ]; then
  echo "usage: run.sh GOOD_FOLDER DATABASE OUT_FOLDER"
  exit 1
fi
good=$1
database=$2
out=$3
script=scripts/receive_pins.py
corners="SS TT FF"
export MEASURE_THREADS=${MEASURE_THREADS:-2}
mkdir -p "$out"

passed=0
failed=0

# Run the report on one case folder, which must fail and name the cause
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  python3 $script "$out/$name" "$@" > "$out/$name.log" 2>&1
  local result=$?
  if [ $result -ne 0 ] && grep -q '^result  FAIL$' "$out/$name.log" && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS  $name: fails with: $(grep -m1 -E "$pattern" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $result, and no line matches: $pattern (log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# Copy the good timings into a case folder
copy_good() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1"
  for corner in $corners; do
    cp "$good/receive_pins.$corner.raw" "$out/$1/"
  done
}

# Check the good timings first
echo "receive pins cases: good timings from $good"
for corner in $corners; do
  if [ ! -f "$good/receive_pins.$corner.raw" ]; then
    echo "FAIL  receive pins cases: no good timing at $corner in $good, so make receive-pins must run first"
    exit 1
  fi
done
copy_good good
if python3 $script "$out/good" > "$out/good.log" 2>&1; then
  echo "PASS  good: passes"
  passed=$((passed + 1))
else
  echo "FAIL  good: the good timings do not pass (log $out/good.log), so the cases below prove nothing"
  exit 1
fi

# Write the broken timings
echo "receive pins cases: writing the broken timings into $out"
copy_good pin_missing
awk -F '\t' '$4 != "rx_lane5_data[7]"' "$good/receive_pins.FF.raw" > "$out/pin_missing/receive_pins.FF.raw"

copy_good setup_low
awk -F '\t' -v OFS='\t' '$4 == "rx_lane2_data[9]" { $6 = "99.400" } { print }' \
  "$good/receive_pins.SS.raw" > "$out/setup_low/receive_pins.SS.raw"

copy_good hold_low
awk -F '\t' -v OFS='\t' '$4 == "rx_lane6_data[0]" { $8 = "97.000" } { print }' \
  "$good/receive_pins.TT.raw" > "$out/hold_low/receive_pins.TT.raw"

# Cut one line after its setup slack, as a session that stopped while writing would leave it
copy_good unparsed_line
awk -F '\t' -v OFS='\t' '$4 == "rx_lane1_data[3]" { NF = 6 } { print }' \
  "$good/receive_pins.SS.raw" > "$out/unparsed_line/receive_pins.SS.raw"

copy_good corner_missing
rm "$out/corner_missing/receive_pins.TT.raw"

copy_good wrong_corner
cp "$good/receive_pins.SS.raw" "$out/wrong_corner/receive_pins.TT.raw"

copy_good wrong_clock
awk -F '\t' -v OFS='\t' '$4 == "rx_lane5_data[0]" { $5 = "rx_clk_a" } { print }' \
  "$good/receive_pins.FF.raw" > "$out/wrong_clock/receive_pins.FF.raw"

copy_good estimated_wires
sed 's/^# parasitics .*/# parasitics placement estimate/' "$good/receive_pins.TT.raw" > "$out/estimated_wires/receive_pins.TT.raw"

# Run the report on each
expect_failure pin_missing '^FF rx_lane5_data\[7\]: not timed$'
expect_failure setup_low '^SS rx_lane2_data\[9\]: setup slack 99\.4 ps, below 100 ps$'
expect_failure hold_low '^TT rx_lane6_data\[0\]: hold slack 97\.0 ps, below 100 ps$'
expect_failure unparsed_line '^SS: line [0-9]+ of .* not understood \(6 fields instead of 10\)'
expect_failure corner_missing '^TT: no timing at '
expect_failure wrong_corner '^TT: .* was timed at SS$'
expect_failure wrong_clock 'rx_lane5_data\[0\] is timed against rx_clk_a, not rx_clk_b'
expect_failure estimated_wires '^TT: .* was timed on placement estimate, not on extracted wires$'

# Time a database that does not exist: the session must fail and leave no timing behind
echo "receive pins cases: timing a database that does not exist at TT"
copy_good session_no_database
rm "$out/session_no_database/receive_pins.TT.raw"
if MEASURE_DB=$out/no_such.odb MEASURE_SPEF=$out/no_such.spef MEASURE_CORNER=TT MEASURE_OUT=$out/session_no_database \
    openroad -no_init -exit flow/receive_pins.tcl > "$out/session_no_database.session.log" 2>&1; then
  echo "FAIL  session_no_database: the session ended without an error (log $out/session_no_database.session.log)"
  failed=$((failed + 1))
else
  expect_failure session_no_database '^TT: no timing at '
fi

# Time a layout whose capture flop of one bit is cut from its pin. The copy is edited after routing, so its
# wires are estimated from placement, and it is timed at SS only.
echo "receive pins cases: writing lane_cut_capture from $database"
mkdir -p "$out/session_cut_capture"
if ! GOOD_DB=$database CASE_DIR=$out CASES=lane_cut_capture \
    openroad -no_init -exit tests/cases/physical_reports/make_cases.tcl > "$out/make_cases.log" 2>&1; then
  tail -5 "$out/make_cases.log"
  echo "FAIL  session_cut_capture: could not write the wrong layout (log $out/make_cases.log)"
  failed=$((failed + 1))
else
  grep '^lane_cut_capture: ' "$out/make_cases.log"
  echo "receive pins cases: timing lane_cut_capture at SS"
  rm -f "$out/session_cut_capture/receive_pins.SS.raw"
  if ! MEASURE_DB=$out/lane_cut_capture.odb MEASURE_SPEF=placement MEASURE_CORNER=SS \
      MEASURE_OUT=$out/session_cut_capture openroad -no_init -exit flow/receive_pins.tcl \
      > "$out/session_cut_capture.session.log" 2>&1; then
    tail -5 "$out/session_cut_capture.session.log"
    echo "FAIL  session_cut_capture: the session did not run (log $out/session_cut_capture.session.log)"
    failed=$((failed + 1))
  else
    expect_failure session_cut_capture '^SS rx_lane5_data\[7\]: has 0 timed paths on the max side' --corners SS --estimates
  fi
  rm -f "$out/lane_cut_capture.odb"
fi

echo "receive pins cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 1 ]
