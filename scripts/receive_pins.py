#!/usr/bin/env python3
"""Receive pin slacks of the PHY lanes"""

import argparse
import math
import os
import sys

from lane_skew import text_table

LIMIT_PS = 100.0
LANES = range(8)
BITS = range(16)
CORNERS = ["SS", "TT", "FF"]
COLUMNS = ["record", "lane", "bit", "port", "clock", "setup", "setup_endpoint", "hold", "hold_endpoint", "note"]


def lane_clock(lane):
    return "rx_clk_a" if lane < 4 else "rx_clk_b"


def parse_bit(fields):
    """Return (lane, bit, row) for one line of a raw file, or raise ValueError naming what is wrong."""
    if len(fields) != len(COLUMNS):
        raise ValueError(f"{len(fields)} fields instead of {len(COLUMNS)}")
    row = dict(zip(COLUMNS, fields))
    if row["record"] not in ("bit", "missing"):
        raise ValueError(f"unknown record {row['record']!r}")
    lane = int(row["lane"])
    bit = int(row["bit"])
    if lane not in LANES or bit not in BITS:
        raise ValueError(f"no lane {lane} bit {bit}")
    if row["port"] != f"rx_lane{lane}_data[{bit}]":
        raise ValueError(f"port {row['port']} is not lane {lane} bit {bit}")
    if row["record"] == "bit":
        if row["clock"] != lane_clock(lane):
            raise ValueError(f"{row['port']} is timed against {row['clock']}, not {lane_clock(lane)}")
        for side in ("setup", "hold"):
            row[side] = float(row[side])
            if not math.isfinite(row[side]):
                raise ValueError(f"{side} slack {row[side]} is no figure")
    return lane, bit, row


def read_raw(path, corner):
    """Return the header fields, the timed bits and the problems of one corner's raw file."""
    header = {}
    bits = {}
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = "\t".join(COLUMNS)
    if heading not in lines:
        problems.append(f"{corner}: {path} has no column heading")
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].strip().partition(" ")
            header[key] = value
            continue
        if line == heading:
            continue
        try:
            lane, bit, row = parse_bit(line.split("\t"))
        except ValueError as error:
            problems.append(f"{corner}: line {number} of {path} not understood ({error}): {line}")
            continue
        if row["record"] == "missing":
            problems.append(f"{corner} {row['port']}: {row['note']}")
            continue
        if (lane, bit) in bits:
            problems.append(f"{corner} {row['port']}: timed twice")
            continue
        bits[(lane, bit)] = row
    if header.get("corner") != corner:
        problems.append(f"{corner}: {path} was timed at {header.get('corner', 'no corner')}")
    return header, bits, problems


def worst(bits, lane, side):
    timed = [bit for bit in BITS if (lane, bit) in bits]
    if not timed:
        return None, None
    bit = min(timed, key=lambda bit: bits[(lane, bit)][side])
    return bits[(lane, bit)][side], bit


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/flow",
                        help="folder that holds receive_pins.CORNER.raw and takes receive_pins.rpt")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--estimates", action="store_true",
                        help="take timings on wires estimated from placement, as the failing cases do")
    args = parser.parse_args()

    headers = {}
    timed = {}
    problems = []
    for corner in args.corners:
        path = os.path.join(args.folder, f"receive_pins.{corner}.raw")
        headers[corner] = {}
        timed[corner] = {}
        if not os.path.isfile(path):
            print(f"receive_pins: no timing at {corner} ({path})", flush=True)
            problems.append(f"{corner}: no timing at {path}")
            continue
        print(f"receive_pins: reading {path}", flush=True)
        headers[corner], timed[corner], found = read_raw(path, corner)
        problems += found
        source = headers[corner].get("parasitics", "")
        if not source.startswith("SPEF ") and not args.estimates:
            problems.append(f"{corner}: {path} was timed on {source or 'unknown wires'}, not on extracted wires")

    # Refuse corners timed on different layouts
    databases = {headers[corner]["database"] for corner in args.corners if "database" in headers[corner]}
    if len(databases) > 1:
        problems.append("the corners were timed on different databases: " + ", ".join(sorted(databases)))

    # Tabulate the worst bit of each lane at each corner
    lane_rows = [["Lane", "Clock", "Corner", "Bits", "Setup (ps)", "Setup bit", "Hold (ps)", "Hold bit", "Result"]]
    corner_rows = [["Corner", "Bits", "Setup (ps)", "Setup pin", "Hold (ps)", "Hold pin", "Result"]]
    failing = []
    for corner in args.corners:
        bits = timed[corner]
        for lane in LANES:
            count = sum((lane, bit) in bits for bit in BITS)
            for bit in BITS if headers[corner] else ():
                port = f"rx_lane{lane}_data[{bit}]"
                row = bits.get((lane, bit))
                if row is None:
                    if not any(problem.startswith(f"{corner} {port}:") for problem in problems):
                        problems.append(f"{corner} {port}: not timed")
                    continue
                for side in ("setup", "hold"):
                    if row[side] < LIMIT_PS:
                        problems.append(f"{corner} {port}: {side} slack {row[side]:.1f} ps, below {LIMIT_PS:.0f} ps")
            setup, setup_bit = worst(bits, lane, "setup")
            hold, hold_bit = worst(bits, lane, "hold")
            passed = count == len(BITS) and setup >= LIMIT_PS and hold >= LIMIT_PS
            if not passed:
                failing.append(f"lane {lane} at {corner}")
            lane_rows.append([str(lane), lane_clock(lane), corner, f"{count}/{len(BITS)}", figure(setup),
                              "-" if setup_bit is None else str(setup_bit), figure(hold),
                              "-" if hold_bit is None else str(hold_bit), "pass" if passed else "FAIL"])
            print(f"receive_pins: {corner} lane {lane}: {count} bits, setup {figure(setup)} ps, "
                  f"hold {figure(hold)} ps, {'pass' if passed else 'FAIL'}", flush=True)

        # Take the worst pin of the corner
        total = len(LANES) * len(BITS)
        if bits:
            setup_key = min(bits, key=lambda key: bits[key]["setup"])
            hold_key = min(bits, key=lambda key: bits[key]["hold"])
            setup, hold = bits[setup_key]["setup"], bits[hold_key]["hold"]
            setup_pin, hold_pin = bits[setup_key]["port"], bits[hold_key]["port"]
        else:
            setup = hold = None
            setup_pin = hold_pin = "-"
        passed = len(bits) == total and setup >= LIMIT_PS and hold >= LIMIT_PS
        corner_rows.append([corner, f"{len(bits)}/{total}", figure(setup), setup_pin, figure(hold), hold_pin,
                            "pass" if passed else "FAIL"])

    passed = not problems and not failing
    report = ["Receive pin slacks of ilkn_bridge", ""]
    for corner in args.corners:
        report.append(f"{corner}          database {headers[corner].get('database', 'none')}")
        report.append(f"            parasitics {headers[corner].get('parasitics', 'none')}")
    report.append("mode        func, one corner a timing session")
    report.append(f"limit       {LIMIT_PS:.0f} ps of setup and of hold at every rx_lane pin, at every corner")
    report.append("")
    report.append("Worst bit of each lane")
    report.append(text_table(lane_rows))
    report.append("")
    report.append("Worst pin of each corner")
    report.append(text_table(corner_rows))
    report.append("")
    if problems:
        report.append("Problems")
        report.extend(problems)
        report.append("")
    report.append("result  " + ("PASS" if passed else "FAIL"))
    report_path = os.path.join(args.folder, "receive_pins.rpt")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    print(f"receive_pins: wrote {report_path}", flush=True)
    print(f"receive_pins: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
