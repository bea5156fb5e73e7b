#!/usr/bin/env python3
"""XOFF latency by lane and page"""

import argparse
import re
import sys

BOUND_CYCLES = 20

EVENT_LINE = re.compile(
    r"^\[xoff\] cycle (?P<cycle>\d+): (?P<name>.+), page (?P<page>\d+): "
    r"last grant (?P<latency>\d+) cycles after capture \((?P<grants>\d+) grants after capture\)$"
)
FIGURE_LINE = re.compile(r"^FIGURE xoff_cycles (?P<value>-?\d+)$")

# Event names as the bench prints them, with the kind that each stands for
EVENT_NAMES = [
    (re.compile(r"^XOFF on lane (?P<lane>\d+)$"), "plain XOFF"),
    (re.compile(r"^XON then XOFF in consecutive control words$"), "XON then XOFF"),
    (re.compile(r"^stop bit on lane (?P<lane>\d+)$"), "stop bit"),
    (re.compile(r"^XOFF on lane (?P<lane>\d+) late in a metaframe$"), "XOFF late in a metaframe"),
    (re.compile(r"^XOFF on lane (?P<lane>\d+), XON in the next control word$"), "XOFF then XON"),
]


def parse_event(line):
    """Return one event line as a dictionary, or None if it does not read as one."""
    match = EVENT_LINE.match(line)
    if not match:
        return None
    for pattern, kind in EVENT_NAMES:
        name = pattern.match(match["name"])
        if name:
            lane = name.groupdict().get("lane")
            return {
                "cycle": int(match["cycle"]),
                "kind": kind,
                "lane": None if lane is None else int(lane),
                "page": int(match["page"]),
                "latency": int(match["latency"]),
                "grants": int(match["grants"]),
            }
    return None


def read_log(path):
    """Collect the events, the unread event lines, the FIGURE values and the bench verdict of one log."""
    events = []
    unread = []
    figures = []
    passed = False
    failures = 0
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("BENCH FAIL"):
                failures += 1
            elif line == "BENCH PASS":
                passed = True
            elif line.startswith("FIGURE xoff_cycles"):
                match = FIGURE_LINE.match(line)
                figures.append(int(match["value"]) if match else None)
            elif "last grant" in line:
                event = parse_event(line)
                if event:
                    events.append(event)
                else:
                    unread.append((number, line))
    return events, unread, figures, passed, failures


def cell(group):
    """Format the worst latency and the event count of a group, or a dash when it is empty."""
    if not group:
        return "-"
    return f"{max(event['latency'] for event in group)} ({len(group)})"


def simple_table(header, rows):
    """Return a reStructuredText simple table as lines."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def lane_label(lane):
    return "none" if lane is None else str(lane)


def print_tables(events):
    """Print the worst latency by lane and page, and by kind of event."""
    pages = sorted({event["page"] for event in events})
    lanes = sorted({event["lane"] for event in events if event["lane"] is not None})
    if any(event["lane"] is None for event in events):
        lanes.append(None)

    # Tabulate lanes against pages
    header = ["Lane"] + [f"Page {page}" for page in pages] + ["All pages"]
    rows = []
    for lane in lanes:
        in_lane = [event for event in events if event["lane"] == lane]
        rows.append([lane_label(lane)]
                    + [cell([event for event in in_lane if event["page"] == page]) for page in pages]
                    + [cell(in_lane)])
    rows.append(["All lanes"] + [cell([event for event in events if event["page"] == page]) for page in pages]
                + [cell(events)])
    title = "Worst XOFF latency by lane and calendar page"
    print()
    print(title)
    print("=" * len(title))
    print()
    print("Each cell gives the worst latency in core cycles from the capture to the last grant, and the number of")
    print("events in parentheses. The lane is the one whose control word carried the XOFF or the stop bit. The")
    print("XON then XOFF events leave the lane free, so they stand under none.")
    print()
    for line in simple_table(header, rows):
        print(line)

    # Tabulate kinds of event
    kinds = [kind for _, kind in EVENT_NAMES if any(event["kind"] == kind for event in events)]
    rows = []
    for kind in kinds:
        of_kind = [event for event in events if event["kind"] == kind]
        rows.append([kind, len(of_kind), max(event["latency"] for event in of_kind),
                     " ".join(str(page) for page in sorted({event["page"] for event in of_kind}))])
    print()
    for line in simple_table(["Event", "Events", "Worst", "Pages"], rows):
        print(line)
    print()


def main():
    parser = argparse.ArgumentParser(description="XOFF latency by lane and calendar page from a log of the xoff run")
    parser.add_argument("log", help="bench log of +test=xoff")
    arguments = parser.parse_args()

    # Read the log
    print(f"xoff latency: reading {arguments.log}")
    try:
        events, unread, figures, bench_passed, bench_failures = read_log(arguments.log)
    except OSError as error:
        print(f"XOFF LATENCY FAIL: cannot read the log ({error.strerror})")
        return 1
    print(f"xoff latency: {len(events)} XOFF event lines read, {len(unread)} not read, "
          f"{len(figures)} FIGURE xoff_cycles lines")
    problems = []

    # Check the event lines
    for number, line in unread:
        print(f"xoff latency: line {number} not read: {line}")
        problems.append(f"XOFF event line {number} does not read as lane, page and latency")
    if not events:
        problems.append("no XOFF event lines in the log")

    # Check the bench verdict
    if bench_failures or not bench_passed:
        problems.append(f"the bench run did not pass ({bench_failures} BENCH FAIL lines, "
                        f"BENCH PASS {'present' if bench_passed else 'missing'})")

    # Tabulate and find the worst event
    worst = None
    if events:
        print_tables(events)
        worst = max(event["latency"] for event in events)
        at_worst = [event for event in events if event["latency"] == worst]
        print(f"xoff latency: worst {worst} core cycles against a bound of {BOUND_CYCLES}, "
              f"slack {BOUND_CYCLES - worst}, reached by {len(at_worst)} of {len(events)} events:")
        for event in at_worst:
            print(f"xoff latency:   cycle {event['cycle']}, {event['kind']}, lane {lane_label(event['lane'])}, "
                  f"page {event['page']}")
        if worst > BOUND_CYCLES:
            problems.append(f"worst XOFF latency {worst} core cycles is over the bound of {BOUND_CYCLES}")

    # Compare with the figure
    figure = None
    if len(figures) != 1 or figures[0] is None:
        problems.append(f"expected one readable FIGURE xoff_cycles line, found {len(figures)} lines "
                        f"of which {sum(value is not None for value in figures)} readable")
    else:
        figure = figures[0]
        print(f"xoff latency: FIGURE xoff_cycles {figure}")
        if worst is not None and figure != worst:
            problems.append(f"FIGURE xoff_cycles {figure} disagrees with the worst event line, {worst}")

    for problem in problems:
        print(f"XOFF LATENCY FAIL: {problem}")
    if problems:
        return 1
    print(f"XOFF LATENCY PASS: worst {worst} of {BOUND_CYCLES} core cycles over {len(events)} events, "
          f"FIGURE xoff_cycles {figure} agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
