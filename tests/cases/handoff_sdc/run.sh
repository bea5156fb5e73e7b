#!/usr/bin/env bash
# Hand-off SDC check against a changed budget
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh BUILD_FOLDER"
  exit 1
fi
build=$1
out=$build/handoff_sdc_case
good=$build/views/ilkn_bridge.func.sdc
mkdir -p "$out/views"

# Raise the SS fabric input budget by 1 ps, twice the check's tolerance
echo "hand-off SDC case: changing one budget of $good"
if ! python3 - "$good" "$out/views/ilkn_bridge.func.sdc" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
block = re.search(r"\n  SS \{\n(.*?)\n  \}\n", text, re.S)
line = re.search(r"set_input_delay -clock core_clk -max (-?[0-9.]+) \$fabric_inputs", block.group(1)) if block else None
if not line:
    sys.exit("no SS set_input_delay -max on $fabric_inputs")
start = block.start(1) + line.start(1)
end = block.start(1) + line.end(1)
changed = f"{float(line.group(1)) + 1.0:.3f}"
open(sys.argv[2], "w").write(text[:start] + changed + text[end:])
print(f"hand-off SDC case: SS fabric input -max {line.group(1)} ps changed to {changed} ps")
PYTHON
then
  echo "hand-off SDC case: could not write the changed copy"
  exit 1
fi

echo "hand-off SDC case: checking the changed copy at SS"
python3 scripts/handoff_sdc_check.py --build "$build" --handoff "$out/views" --out "$out" --modes func --corners SS \
  > "$out/check.log" 2>&1
result=$?
grep -E '^func +SS ' "$out/check.log"

passed=0
failed=0

# Compare one expectation and count it
expect() {
  local label=$1 condition=$2
  if eval "$condition"; then
    echo "PASS  $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label"
    failed=$((failed + 1))
  fi
}

rows() {
  grep -E '^func +SS ' "$out/check.log" | awk -v verdict="$1" '$NF == verdict { print $3, $4, $7 }'
}

expect "the check fails with exit $result" "[ $result -ne 0 ] && grep -q '^handoff_sdc_check: FAIL' '$out/check.log'"
# Each slack is printed to 0.001 ps, so their difference may read 0.999 or 1.001
expect "the fabric input setup slack alone fails, 1 ps worse" \
  "rows FAIL | awk '\$1 != \"fabric_inputs\" || \$2 != \"setup\" || \$3 > -0.998 || \$3 < -1.002 { wrong = 1 } END { exit wrong || NR != 1 }'"
expect "every other group and check passes" "[ \$(rows pass | wc -l) -eq 29 ]"

echo "hand-off SDC case: $passed passed, $failed failed"
[ $failed -eq 0 ]
