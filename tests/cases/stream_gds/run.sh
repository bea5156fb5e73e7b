#!/usr/bin/env bash
# Via count of the GDS stream check on a hand-written DEF
set -euo pipefail
cd "$(dirname "$0")/../../.."

echo "stream-gds-case: counting the vias of tests/cases/stream_gds/wiring.def"
${PYTHON_EXE:-python3} - <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import stream_gds

text, design, spans = stream_gds.read_def("tests/cases/stream_gds/wiring.def")
counts = dict(stream_gds.count_def_vias(text, spans))

# Expect stacked vias at one point, masked vias, via arrays and the pin's via, and no patch or virtual point
expected = {"VIA12": 2 + 4, "VIA23": 5 + 1, "VIA34": 1 + 6}
print(f"stream-gds-case: counted {counts}, expected {expected}")
if counts != expected:
    sys.exit("stream-gds-case: FAILED")
print("stream-gds-case: PASS")
PYTHON
