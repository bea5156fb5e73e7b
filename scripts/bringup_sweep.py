#!/usr/bin/env python3
"""Bring-up sweep report"""

import argparse
import re
import sys

LANES = 8
OFFSETS = list(range(-33, 34))
LOCK_TARGET_METAFRAMES = 6.0
LINK_TARGET_METAFRAMES = 7.0
DEFAULT_LENGTH = 2048

# Cases that the sweep must contain, with their metaframe length and the number of lanes measured
EXPECTED_CASES = [
    ("idle", 64, LANES),
    ("idle", 4095, LANES),
    ("relock", DEFAULT_LENGTH, 1),
    ("ignore_stop", DEFAULT_LENGTH, LANES),
]

PREFIX = re.compile(r"^\[bringup_sweep\] cycle (?P<cycle>\d+): (?P<text>.*)$")
LANE_LINE = re.compile(
    r"^bring-up (?P<number>\d+) \((?P<kind>[a-z_]+), (?P<length>\d+) blocks\), lane (?P<lane>\d+) "
    r"(?:at offset (?P<offset>-?\d+)|after (?P<errors>\d+) header errors): "
    r"(?:frame lock after (?P<lock>\d+\.\d+) metaframes \(unlocked at (?P<unlocked>-?\d+\.\d+)\)"
    r"|no frame lock within (?P<lock_limit>\d+\.\d+) metaframes), "
    r"(?:link_up after (?P<link>-?\d+\.\d+) \((?P<link_last>-?\d+\.\d+) from the last lane\)"
    r"|no link_up within (?P<link_limit>\d+\.\d+)), "
    r"(?P<false>\d+) false word locks \(longest (?P<longest>\d+\.\d+)\)$"
)
SUMMARY_LINE = re.compile(
    r"^bring-up (?P<number>\d+) \((?P<kind>[a-z_]+), (?P<length>\d+) blocks\): worst frame lock "
    r"(?P<lock>\d+\.\d+) metaframes \(lane -?\d+\), worst link_up (?P<link>\d+\.\d+), "
    r"(?P<link_last>-?\d+\.\d+) from the last lane, bounds (?P<lock_bound>\d+\.\d+) and (?P<link_bound>\d+\.\d+)$"
)
WALL_LINE = re.compile(r"^- Verilator: \$finish at .*; walltime (?P<seconds>\d+\.\d+) s")


def read_log(path, problems):
    """Return the lane lines, the summary lines, the last cycle and the wall time of one log."""
    lanes = []
    summaries = []
    cycle = None
    seconds = None
    passed = False
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            where = f"{path} line {number}"
            if line.startswith("BENCH FAIL"):
                problems.append(f"{where}: {line}")
                continue
            if line == "BENCH PASS":
                passed = True
                continue
            wall = WALL_LINE.match(line)
            if wall:
                seconds = float(wall["seconds"])
                continue
            match = PREFIX.match(line)
            if not match:
                continue
            cycle = int(match["cycle"])
            text = match["text"]
            if not text.startswith("bring-up "):
                continue
            if ", lane " in text:
                lane = LANE_LINE.match(text)
                if not lane:
                    problems.append(f"{where}: lane line not read: {text}")
                    continue
                lanes.append(lane_record(lane, where))
            else:
                summary = SUMMARY_LINE.match(text)
                if not summary:
                    problems.append(f"{where}: bring-up line not read: {text}")
                    continue
                summaries.append({"number": int(summary["number"]), "kind": summary["kind"],
                                  "length": int(summary["length"]), "where": where})
    if not passed:
        problems.append(f"{path}: no BENCH PASS line")
    if seconds is None:
        problems.append(f"{path}: no wall time line from the simulator")
    if cycle is None:
        problems.append(f"{path}: no progress line of the bringup_sweep run")
    return lanes, summaries, cycle, seconds


def number_or_none(text):
    return None if text is None else float(text)


def lane_record(match, where):
    return {
        "where": where,
        "number": int(match["number"]),
        "kind": match["kind"],
        "length": int(match["length"]),
        "lane": int(match["lane"]),
        "offset": None if match["offset"] is None else int(match["offset"]),
        "lock": number_or_none(match["lock"]),
        "unlocked": number_or_none(match["unlocked"]),
        "link": number_or_none(match["link"]),
        "link_last": number_or_none(match["link_last"]),
        "false": int(match["false"]),
        "longest": float(match["longest"]),
    }


def judge(record):
    """Return the bounds that one lane line misses."""
    length = record["length"]
    lock_bound = 4.0 + 8.0 / length
    link_bound = 5.0 + 16.0 / length
    misses = []
    if record["lock"] is None:
        misses.append("no frame lock")
    else:
        if record["unlocked"] > lock_bound:
            misses.append(f"still unlocked at {record['unlocked']:.4f} metaframes, bound {lock_bound:.4f}")
        if length == DEFAULT_LENGTH and record["lock"] > LOCK_TARGET_METAFRAMES:
            misses.append(f"frame lock after {record['lock']:.4f} metaframes, target {LOCK_TARGET_METAFRAMES:.0f}")
    if record["link"] is None:
        misses.append("no link_up")
    else:
        if record["link_last"] > link_bound:
            misses.append(f"link_up {record['link_last']:.4f} metaframes after the last lane, bound {link_bound:.4f}")
        if length == DEFAULT_LENGTH and record["link"] > LINK_TARGET_METAFRAMES:
            misses.append(f"link_up after {record['link']:.4f} metaframes, target {LINK_TARGET_METAFRAMES:.0f}")
    return misses


def simple_table(header, rows):
    """Return a reStructuredText simple table as lines."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def worst(records, key):
    values = [record[key] for record in records]
    if any(value is None for value in values):
        return "none"
    return f"{max(values):.4f}"


def print_title(title):
    print()
    print(title)
    print("=" * len(title))
    print()


def search_false_offsets(by_offset):
    """Offsets at which the count of false word locks falls from one start to the next later start."""
    order = list(range(1, 34)) + list(range(-33, 0)) + [0]
    found = []
    for here, later in zip(order, order[1:]):
        if here in by_offset and (later == 0 or later in by_offset) and by_offset[here] > by_offset.get(later, 0):
            found.append(here)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the bring-up sweep from the logs of its bench runs")
    parser.add_argument("logs", nargs="+", help="logs of +test=bringup_sweep")
    arguments = parser.parse_args()
    problems = []

    # Read the logs
    records = []
    summaries = []
    total_cycles = 0
    total_seconds = 0.0
    runs = []
    for path in arguments.logs:
        print(f"bringup sweep: reading {path}")
        try:
            lanes, bringups, cycle, seconds = read_log(path, problems)
        except OSError as error:
            problems.append(f"{path}: cannot read the log ({error.strerror})")
            continue
        print(f"bringup sweep: {len(lanes)} lane lines and {len(bringups)} bring-up lines, "
              f"{cycle if cycle is not None else 'no'} cycles, "
              f"{f'{seconds:.1f} s' if seconds is not None else 'no wall time'}")
        records += [dict(record, log=path) for record in lanes]
        summaries += [dict(summary, log=path) for summary in bringups]
        runs.append((path, cycle, seconds))
        total_cycles += cycle or 0
        total_seconds += seconds or 0.0

    # Group the lane lines by bring-up and check that each bring-up is complete
    bringups = {}
    for record in records:
        bringups.setdefault((record["log"], record["number"]), []).append(record)
    summary_keys = {(summary["log"], summary["number"]) for summary in summaries}
    for key, lines in sorted(bringups.items()):
        kind = lines[0]["kind"]
        expected = 1 if kind == "relock" else LANES
        lanes = sorted(record["lane"] for record in lines)
        if len(lanes) != expected or len(set(lanes)) != expected:
            problems.append(f"{key[0]} bring-up {key[1]} ({kind}): {len(lanes)} lane lines, expected {expected}")
        if key not in summary_keys:
            problems.append(f"{key[0]} bring-up {key[1]} ({kind}): no bring-up line")
    for key in sorted(summary_keys - set(bringups)):
        problems.append(f"{key[0]} bring-up {key[1]}: a bring-up line without lane lines")

    # Check the cases and the offsets that every lane saw at the default length
    def of_case(kind, length):
        return [record for record in records if record["kind"] == kind and record["length"] == length]

    idle = of_case("idle", DEFAULT_LENGTH)
    for lane in range(LANES):
        seen = {record["offset"] for record in idle if record["lane"] == lane}
        missing = [offset for offset in OFFSETS if offset not in seen]
        if missing:
            problems.append(f"lane {lane} saw no idle bring-up at {DEFAULT_LENGTH} blocks from offsets "
                            f"{' '.join(str(offset) for offset in missing)}")
    for kind, length, _ in EXPECTED_CASES:
        if not of_case(kind, length):
            problems.append(f"no {kind} bring-up at {length} blocks")

    # Judge every lane line
    misses = 0
    for record in records:
        for text in judge(record):
            misses += 1
            where = (f"offset {record['offset']}" if record["offset"] is not None else "after header errors")
            problems.append(f"{record['where']}: bring-up {record['number']} ({record['kind']}, "
                            f"{record['length']} blocks), lane {record['lane']} at {where}: {text}")

    # Tabulate the cases
    cases = sorted({(record["kind"], record["length"]) for record in records},
                   key=lambda case: (case[0] != "idle", case[1], case[0]))
    rows = []
    for kind, length in cases:
        group = of_case(kind, length)
        count = len({(record["log"], record["number"]) for record in group})
        missed = sum(1 for record in group if judge(record))
        rows.append([kind, length, count, len(group), worst(group, "lock"), f"{4.0 + 8.0 / length:.4f}",
                     worst(group, "link"), worst(group, "link_last"), f"{5.0 + 16.0 / length:.4f}", missed])
    print_title("Bring-up by case")
    print("Times are in metaframes of the case's length, from each lane's first block at its pins. The frame lock")
    print("bound of the specification is judged on the last read that showed the lane unlocked, the link bound from")
    print(f"the last lane's first block. At {DEFAULT_LENGTH} blocks the targets are {LOCK_TARGET_METAFRAMES:.0f} and "
          f"{LINK_TARGET_METAFRAMES:.0f} metaframes.")
    print()
    for line in simple_table(["Case", "Blocks", "Bring-ups", "Lanes", "Worst lock", "Bound", "Worst link",
                              "From last lane", "Bound", "Lanes missing"], rows):
        print(line)

    # Tabulate the lanes of the idle sweep
    rows = []
    for lane in range(LANES):
        group = [record for record in idle if record["lane"] == lane]
        if not group:
            rows.append([lane, 0, "none", "-", "none", "-", "-", "-"])
            continue
        locked = [record for record in group if record["lock"] is not None]
        at_worst = max(locked, key=lambda record: record["lock"]) if locked else None
        by_offset = {}
        for record in group:
            by_offset[record["offset"]] = max(by_offset.get(record["offset"], 0), record["false"])
        held = search_false_offsets(by_offset)
        rows.append([lane, len({record["offset"] for record in group}), worst(group, "lock"),
                     at_worst["offset"] if at_worst and len(locked) == len(group) else "-",
                     worst(group, "link"), sum(1 for count in by_offset.values() if count),
                     max(by_offset.values()), " ".join(str(offset) for offset in held) or "none"])
    print_title(f"Idle bring-up at {DEFAULT_LENGTH} blocks by lane")
    print("False word locks are word locks that STATUS showed ending without frame lock. The last column lists the")
    print("offsets at which their count falls from one start to the next later one, which are the offsets that a")
    print("search moving its boundary later one bit at a time held falsely.")
    print()
    for line in simple_table(["Lane", "Offsets", "Worst lock", "At offset", "Worst link", "Starts with false locks",
                              "Most false locks", "False offsets"], rows):
        print(line)

    # Tabulate the runs
    rows = [[path, cycle if cycle is not None else "none", f"{seconds:.1f}" if seconds is not None else "none"]
            for path, cycle, seconds in runs]
    rows.append(["all runs", total_cycles, f"{total_seconds:.1f}"])
    print_title("Bench runs")
    for line in simple_table(["Log", "Core cycles", "Wall time (s)"], rows):
        print(line)
    print()

    for problem in problems:
        print(f"BRINGUP SWEEP FAIL: {problem}")
    if problems:
        print(f"bringup sweep: {len(problems)} problems, {misses} of them missed bounds")
        return 1
    print(f"BRINGUP SWEEP PASS: {len(bringups)} bring-ups, {len(records)} lane lines, every lane from every offset "
          f"at {DEFAULT_LENGTH} blocks, worst frame lock {worst(idle, 'lock')} and link_up {worst(idle, 'link')} "
          f"metaframes there, {total_cycles} core cycles in {total_seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
