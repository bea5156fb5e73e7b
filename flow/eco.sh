#!/bin/bash
# ECO stage: repair, route and check in sessions of their own, so that no session holds the design while the
# router runs beside it.
set -euo pipefail
build=$BUILD_DIR
outputs="$build/6_5_eco.odb $build/6_5_eco.spef $build/6_5_eco.func.sdc $build/6_5_eco.shift.sdc $build/6_5_eco.rerouted $build/6_5_eco.check.boxes"

# Repair on the extracted wires
rm -f $outputs $build/6_5_eco.unrouted.odb
openroad -no_init -exit flow/eco.tcl

# Route the changed nets among all routed nets on 4 threads. On 8, the router's fourth iteration, whose
# workers follow the guides, took it from 41.6 GB past 44 GB in run sync-lock-first.
export ECO_ROUTE_THREADS=4
echo "ECO: routing session on $ECO_ROUTE_THREADS threads, log in $build/6_5_eco.route.log"
status=0
openroad -no_init -exit flow/eco_route.tcl 2>&1 | tee $build/6_5_eco.route.log || status=$?
rm -f $build/6_5_eco.unrouted.odb
if [ $status -ne 0 ] || [ ! -f $build/6_5_eco.odb ]; then
  rm -f $outputs
  echo "ECO: the routing session failed and left no ECO database, see $build/6_5_eco.route.log"
  exit 1
fi

# Check and time the result; a failed check leaves no database either
if ! openroad -no_init -exit flow/eco_finish.tcl; then
  rm -f $outputs
  echo "ECO: the checks of the rerouted database failed, see $build/eco.log"
  exit 1
fi
