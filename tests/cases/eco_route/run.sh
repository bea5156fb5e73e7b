#!/bin/bash
# ECO routing session on a small window of the release 1.1 routed database
set -euo pipefail
source_db=${ECO_ROUTE_SOURCE_DB:?give the routed database of release 1.1 in ECO_ROUTE_SOURCE_DB}
work=${ECO_ROUTE_WORK:-build/eco_route_case}
threads=${ECO_ROUTE_THREADS:-4}
export ECO_ROUTE_THREADS=$threads
if [ ! -f "$source_db" ]; then
  echo "eco_route case: no routed database $source_db"
  exit 1
fi
mkdir -p "$work/flow"

# Cut the window around rx_queue_manager.head[254]_reg
echo "eco_route case: cutting a 40 by 40 um window of $source_db"
ECO_CUT_DB=$source_db ECO_CUT_BOX="37 112 77 152" ECO_CUT_OUT=$work/small.routed.odb \
  openroad -no_init -exit tests/cases/eco_route/cut.tcl > "$work/cut.log" 2>&1
grep '^cut:' "$work/cut.log"

# Swap a few cells and write the session's inputs
ECO_SMALL_DB=$work/small.routed.odb ECO_BUILD=$work/flow \
  openroad -no_init -exit tests/cases/eco_route/emulate.tcl > "$work/emulate.log" 2>&1
grep '^emulate:' "$work/emulate.log"

# Replay the router's first three rows without and with the session's preparation
status=0
for fix in 0 1; do
  echo "eco_route case: replay with ECO_REPLAY_FIX=$fix"
  if BUILD_DIR=$work/flow ECO_REPLAY_FIX=$fix /usr/bin/time -v \
       openroad -no_init -exit tests/cases/eco_route/replay.tcl > "$work/replay$fix.log" 2>&1; then
    result=passed
  else
    result=failed
  fi
  grep -h 'DRT-1231\|^replay:' "$work/replay$fix.log" || true
  if [ $fix = 0 ] && { [ $result = passed ] || ! grep -q 'DRT-1231' "$work/replay0.log"; }; then
    echo "eco_route case: MISS, the replay without the preparation did not stop on DRT-1231"
    status=1
  fi
  if [ $fix = 1 ] && [ $result = failed ]; then
    echo "eco_route case: MISS, the replay with the preparation failed"
    status=1
  fi
done

# Run the routing session itself
echo "eco_route case: routing session flow/eco_route.tcl"
rm -f "$work/flow/6_5_eco.odb"
if BUILD_DIR=$work/flow /usr/bin/time -v openroad -no_init -exit flow/eco_route.tcl > "$work/session.log" 2>&1 \
   && [ -f "$work/flow/6_5_eco.odb" ]; then
  grep -h '^ECO route:' "$work/session.log"
else
  grep -h '^ECO route:\|ERROR\|Error' "$work/session.log" || true
  echo "eco_route case: MISS, the routing session failed"
  status=1
fi
grep -h 'Elapsed (wall clock)\|Maximum resident' "$work/session.log"
if [ $status = 0 ]; then
  echo "eco_route case: 2 passed, 0 failed"
else
  echo "eco_route case: failed, see $work"
fi
exit $status
