#!/usr/bin/env bash
# XOFF latency report against broken logs
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh GOOD_LOG OUT_FOLDER"
  exit 1
fi
good=$1
out=$2
script=scripts/xoff_latency.py
mkdir -p "$out"

passed=0
failed=0

# Run the report on one log and check its verdict
check() {
  local name=$1 expected=$2 log=$out/$1.log report=$out/$1.report
  python3 $script "$log" > "$report" 2>&1
  local result=$?
  local reasons
  reasons=$(grep -c '^XOFF LATENCY FAIL: ' "$report")
  if [ -z "$expected" ]; then
    if [ $result -eq 0 ] && [ "$reasons" -eq 0 ] && grep -q '^XOFF LATENCY PASS: ' "$report"; then
      echo "PASS  $name passes"
      passed=$((passed + 1))
    else
      echo "FAIL  $name should pass, exit $result, $reasons FAIL lines"
      failed=$((failed + 1))
    fi
    return
  fi
  if [ $result -ne 0 ] && [ "$reasons" -eq 1 ] && grep -q "^XOFF LATENCY FAIL: .*$expected" "$report"; then
    echo "PASS  $name fails on: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL  $name should fail on \"$expected\" alone, exit $result, $reasons FAIL lines"
    grep '^XOFF LATENCY' "$report" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Check the good log first
echo "xoff latency cases: good log $good"
cp "$good" "$out/good.log"
check good ""
figure=$(awk '/^FIGURE xoff_cycles / { print $3 }' "$good")
if [ -z "$figure" ]; then
  echo "xoff latency cases: the good log has no FIGURE xoff_cycles line"
  exit 1
fi

# Write the broken logs
echo "xoff latency cases: writing the broken logs into $out"
grep -v 'last grant' "$good" > "$out/no_events.log"
sed '0,/, page [0-9]*: last grant/s//: last grant/' "$good" > "$out/unread_line.log"
grep -v '^FIGURE xoff_cycles' "$good" > "$out/no_figure.log"
sed -e '0,/last grant [0-9]* cycles/s//last grant 23 cycles/' -e 's/^FIGURE xoff_cycles .*/FIGURE xoff_cycles 23/' \
  "$good" > "$out/over_bound.log"
sed "s/^FIGURE xoff_cycles .*/FIGURE xoff_cycles $((figure + 1))/" "$good" > "$out/figure_disagrees.log"
sed 's/^BENCH PASS$/BENCH FAIL/' "$good" > "$out/bench_failed.log"

# Run the report on each
check no_events "no XOFF event lines in the log"
check unread_line "does not read as lane, page and latency"
check no_figure "expected one readable FIGURE xoff_cycles line, found 0 lines"
check over_bound "worst XOFF latency 23 core cycles is over the bound of 20"
check figure_disagrees "FIGURE xoff_cycles $((figure + 1)) disagrees with the worst event line, $figure"
check bench_failed "the bench run did not pass"

echo "xoff latency cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
