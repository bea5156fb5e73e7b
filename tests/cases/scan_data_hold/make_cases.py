#!/usr/bin/env python3
"""Wrong inputs for the scan data hold proof"""

# The kit's Liberty may not be copied into the repository, so the wrong cells are written at run time from
# the kit's own SDFHx1 view into the case folder, next to the edited constraints and netlist.

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_data_hold as proof  # noqa: E402

CELL = "SDFHx1_ASAP7_75t_L"
NEXT_STATE = 'next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";'
FIRST_PIN = "ingress.buffer_data[0]_reg"


def replace_once(text, old, new, label):
    if text.count(old) != 1:
        raise SystemExit(f"make cases: {label}: {old!r} occurs {text.count(old)} times, not once")
    return text.replace(old, new)


# Remove a pin group from a cell's text
def without_pin(text, pin):
    start = text.index(f"pin ({pin})")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    raise SystemExit(f"make cases: pin {pin} does not close")


def write(path, text):
    path.write_text(text)
    print(f"make cases: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lib")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take the kit's fast corner view of the waived flop
    paths = [path for path in proof.liberty_files(arguments.liberty_dir) if "SEQ_LVT_FF" in path.name]
    if len(paths) != 1:
        raise SystemExit(f"make cases: found {len(paths)} LVT FF sequential Liberty files, not one")
    cell = proof.cell_text(proof.Liberty.text(paths[0]), CELL, paths[0])
    print(f"make cases: {CELL} from {paths[0]}", flush=True)

    # Edit the cell: D reaches the next state with SE at 1, SE inverted, QN reads D, no SE pin
    cells = {
        "data_follows": replace_once(cell, NEXT_STATE, 'next_state : "(!D * !SE) + (!D * !SI) + (SE * !D)";', "data_follows"),
        "enable_inverted": replace_once(cell, NEXT_STATE, 'next_state : "(!D * SE) + (!D * !SI) + (!SE * !SI)";', "enable_inverted"),
        "output_reads_data": replace_once(cell, 'function : "IQN";', 'function : "(IQN ^ D)";', "output_reads_data"),
        "no_enable": without_pin(replace_once(cell, NEXT_STATE, 'next_state : "(!D * !SI) + (!D)";', "no_enable"), "SE"),
    }
    for name, text in cells.items():
        write(out / f"{name}.lib", f"library ({name}) {{\n{text}\n}}\n")

    # Edit the constraints: an SI pin waived, the marker gone, a pin that does not exist, scan_en left free
    sdc = Path(arguments.sdc).read_text()
    first = f"{FIRST_PIN}/D "
    constraints = {
        "waived_scan_input": replace_once(sdc, first, f"{FIRST_PIN}/SI ", "waived_scan_input"),
        "unmarked": sdc.replace(proof.MARKER, "the scan cell"),
        "missing_pin": replace_once(sdc, first, "ingress.buffer_data[999]_reg/D ", "missing_pin"),
        "enable_free": replace_once(sdc, "set_case_analysis 1 [get_ports scan_en]\n", "\n", "enable_free"),
    }
    for name, text in constraints.items():
        write(out / f"{name}.sdc", text)

    # Edit the netlist: the first waived flop takes its SE from its own data net
    netlist = Path(arguments.netlist).read_text()
    match = re.search(r"\\" + re.escape(FIRST_PIN) + r" \s*\((.*?)\);", netlist, re.S)
    if not match:
        raise SystemExit(f"make cases: {FIRST_PIN} is not in {arguments.netlist}")
    data = re.search(r"\.D\(([^()]*)\)", match.group(1))
    enable = re.search(r"\.SE\(([^()]*)\)", match.group(1))
    if not data or not enable:
        raise SystemExit(f"make cases: {FIRST_PIN} has no D or SE connection")
    connections = match.group(1).replace(enable.group(0), f".SE({data.group(1)})")
    write(out / "enable_from_logic.v", netlist[:match.start(1)] + connections + netlist[match.end(1):])


if __name__ == "__main__":
    main()
