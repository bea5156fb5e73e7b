#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

out=build/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Elaborate the RTL, mapping the bit-wise muxes that Icarus cannot read
echo "xcheck: elaborating the RTL with yosys"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib macros/fakeram_256x128.v macros/fakeregfile_128x64.v; read_slang $files --top ilkn_bridge; hierarchy -top ilkn_bridge; proc; memory -nomap; opt_clean; bwmuxmap; opt_clean; write_verilog -noattr $out/ilkn_bridge_rtl.v"

# Compile and run the four-state bench
echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v "$out/ilkn_bridge_rtl.v" macros/fakeram_256x128.v macros/fakeregfile_128x64.v
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"

# Pass only on the bench's own verdict
grep -qx "XCHECK PASS" "$out/xcheck.log"
