#!/usr/bin/env bash
# Flow checks of a placed stage
set -u
build=$1
stage=$2
export BUILD_DIR=$build

status=0
for mode in func shift; do
  echo "flow-ci: constraints and supplies of $stage in $mode"
  log=$build/ci_checks.$mode.log
  CHECK_STAGE=$stage CHECK_MODE=$mode openroad -no_init -exit flow/ci_checks.tcl > "$log" 2>&1
  result=$?
  grep -E '^(PASS|FAIL|note) |^        ' "$log"
  if [ $result -ne 0 ]; then
    tail -5 "$log"
    echo "flow-ci: $mode FAILED (log $log)"
    status=1
  fi
done

echo "flow-ci: floorplan and scan of $stage"
log=$build/check_floorplan.log
openroad -python scripts/check_floorplan.py "$build/$stage.odb" --config flow/config.tcl > "$log" 2>&1
result=$?
grep -E '^(PASS|FAIL|note|Checking|FLOORPLAN) |^[A-Z][a-z ]+$|^FLOORPLAN' "$log"
if [ $result -ne 0 ]; then
  tail -5 "$log"
  echo "flow-ci: floorplan check FAILED (log $log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "flow-ci: PASS"
else
  echo "flow-ci: FAIL"
fi
exit $status
