#!/usr/bin/env bash
# Link loss bound against a late receiver
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh OUT_FOLDER"
  exit 1
fi
out=$1
mkdir -p "$out"

passed=0
failed=0

# Let frame lock end at the fifth missed sync word instead of the fourth
echo "link loss case: rx_lane with five missed sync words in $out"
sed -e 's/logic \[1:0\]  miss_count_q;/logic [2:0]  miss_count_q;/' \
    -e "s/miss_count_q == 2'd3/miss_count_q == 3'd4/" \
    rtl/rx_lane.sv > "$out/rx_lane.sv"
changed=$(diff rtl/rx_lane.sv "$out/rx_lane.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL  the copy of rtl/rx_lane.sv has $changed changed lines, expected 2"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the bench on the copy
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s|rtl/rx_lane.sv|$out/rx_lane.sv|")
echo "link loss case: building the bench"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module ilkn_bridge_tb -Mdir "$out/obj" \
    $files macros/fakeram_256x128.v macros/fakeregfile_128x64.v tb/ilkn_bench_pkg.sv tb/ilkn_bridge_tb.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL  the bench did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Seed 3 keeps every lane's block boundary at the switch, so only the missed sync words end the lock
echo "link loss case: credits run, seed 3"
"$out/obj/Vilkn_bridge_tb" +test=credits +seed=3 +period_ns=0.889 > "$out/credits.log" 2>&1
if grep -q 'switch to the far die: every lane keeps its block boundary' "$out/credits.log"; then
  echo "PASS  the switch keeps every lane's block boundary"
  passed=$((passed + 1))
else
  echo "FAIL  the switch does not keep every lane's block boundary, so the case tests nothing"
  failed=$((failed + 1))
fi
if grep -q '^BENCH FAIL .*link_up did not go 0 within [0-9]* cycles (switch to the far die)' "$out/credits.log" \
    && grep -q '^BENCH FAIL \[credits\] 1 failures' "$out/credits.log"; then
  echo "PASS  the run fails on the link loss bound alone"
  passed=$((passed + 1))
else
  echo "FAIL  the run should fail on the link loss bound alone"
  grep '^BENCH' "$out/credits.log" | head -5 | sed 's/^/      /'
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
