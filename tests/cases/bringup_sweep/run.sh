#!/usr/bin/env bash
# Bring-up sweep report against broken logs
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh SWEEP_FOLDER OUT_FOLDER"
  exit 1
fi
sweep=$1
out=$2
script=scripts/bringup_sweep.py
parts="part0 part1 part2 part3"
mkdir -p "$out"

passed=0
failed=0

# Copy the good logs into a case folder, for the edits that follow
copy_case() {
  local name=$1
  mkdir -p "$out/$name"
  for part in $parts; do
    cp "$sweep/$part.log" "$out/$name/$part.log"
  done
}

# Run the report on one case folder and check its verdict
check() {
  local name=$1 expected=$2 report=$out/$1.report
  local logs=""
  for part in $parts; do
    logs="$logs $out/$name/$part.log"
  done
  python3 $script $logs > "$report" 2>&1
  local result=$?
  local reasons
  reasons=$(grep -c '^BRINGUP SWEEP FAIL: ' "$report")
  if [ -z "$expected" ]; then
    if [ $result -eq 0 ] && [ "$reasons" -eq 0 ] && grep -q '^BRINGUP SWEEP PASS: ' "$report"; then
      echo "PASS  $name passes"
      passed=$((passed + 1))
    else
      echo "FAIL  $name should pass, exit $result, $reasons FAIL lines"
      grep '^BRINGUP SWEEP FAIL' "$report" | head -5 | sed 's/^/      /'
      failed=$((failed + 1))
    fi
    return
  fi
  if [ $result -ne 0 ] && grep -q "^BRINGUP SWEEP FAIL: .*$expected" "$report"; then
    echo "PASS  $name fails on: $expected ($reasons FAIL lines)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name should fail on \"$expected\", exit $result, $reasons FAIL lines"
    grep '^BRINGUP SWEEP' "$report" | head -5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Check the good logs first
echo "bringup sweep cases: good logs in $sweep"
copy_case good
check good ""

# Write the broken logs
echo "bringup sweep cases: writing the broken logs into $out"
copy_case missing_bringup
sed -i '/: bring-up 1 (idle, 2048 blocks)/d' "$out/missing_bringup/part0.log"
copy_case bound_missed
sed -i '0,/: frame lock after [0-9.]* metaframes/s//: frame lock after 6.5000 metaframes/' "$out/bound_missed/part1.log"
copy_case link_bound
sed -i '0,/(\([0-9.]*\) from the last lane)/s//(7.2500 from the last lane)/' "$out/link_bound/part2.log"
copy_case unread_line
sed -i '0,/ metaframes (unlocked at /s// (unlocked at /' "$out/unread_line/part3.log"
copy_case missing_case
sed -i '/(idle, 4095 blocks)/d' "$out/missing_case/part3.log"
copy_case no_wall_time
sed -i '/walltime/d' "$out/no_wall_time/part2.log"
copy_case bench_failed
sed -i 's/^BENCH PASS$/BENCH FAIL/' "$out/bench_failed/part0.log"

# Run the report on each
check missing_bringup "lane 0 saw no idle bring-up at 2048 blocks from offsets"
check bound_missed "frame lock after 6.5000 metaframes, target 6"
check link_bound "link_up 7.2500 metaframes after the last lane, bound"
check unread_line "lane line not read"
check missing_case "no idle bring-up at 4095 blocks"
check no_wall_time "no wall time line from the simulator"
check bench_failed "part0.log line [0-9]*: BENCH FAIL"

echo "bringup sweep cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
