#!/usr/bin/env python3
"""Failing endpoints of a timing run, grouped by the cause that their start and end points name."""

import argparse
import csv
import re
import sys

GROUPS = [
    "row-bank read",
    "gather lanes",
    "combine and normalizer",
    "scheduler and issue table",
    "line writer",
    "output FIFO",
    "partition ports",
    "spine buses to the far partitions",
    "merge chain",
    "top's pixel ports",
    "clock gating checks",
    "other",
]

COPY = re.compile(r"^(u_stripe\d+)/(.*)$")
ROW_BANK_START = re.compile(r"^u_row_banks\.(bank\[\d+\]\.u_sram\.u_macro|lane_select\[)")
ROW_BANK_END = re.compile(r"^u_row_banks\.rd_data\[")
GATE_ENABLE = re.compile(r"u_icg/ENA$")
FAR_SLICE = re.compile(r"^u_slice[23]\.")
COLUMNS = ["level", "mode", "corner", "check", "role", "slack_ps", "endpoint", "startpoint"]


def split_scope(name):
    """The partition copy that holds a pin, or 'top', and the pin's name inside it."""
    match = COPY.match(name)
    if match:
        return match.group(1), match.group(2)
    return "top", name


def is_port(name):
    return "/" not in name


def inside_partition(start, end):
    if ROW_BANK_START.match(start) and ROW_BANK_END.match(end):
        return "row-bank read"
    if end.startswith("u_gather_array.lanes["):
        return "gather lanes"
    if end.startswith(("u_gather_array.", "u_normalizer.")):
        return "combine and normalizer"
    if start.startswith("u_scheduler.") or end.startswith("u_scheduler."):
        return "scheduler and issue table"
    if end.startswith("u_line_writer."):
        return "line writer"
    if end.startswith("u_out_fifo."):
        return "output FIFO"
    return "other"


def classify(level, role, start, end):
    # an integrated clock gate's enable carries the library's own gating check, timed as setup and hold
    if "gating" in role or GATE_ENABLE.search(end):
        return "clock gating checks"

    if level == "partition":
        if is_port(start) or is_port(end):
            return "partition ports"
        return inside_partition(start, end)

    if (is_port(start) and start.startswith("pix_")) or (is_port(end) and end.startswith("pix_")):
        return "top's pixel ports"
    if is_port(start) or is_port(end):
        return "other"

    start_scope, start_local = split_scope(start)
    end_scope, end_local = split_scope(end)

    # a copy's pin in the top's own timing is a boundary, as is a flat path between scopes
    if start_scope != end_scope or (level == "top" and "top" not in (start_scope, end_scope)):
        top_side = start_local if start_scope == "top" else end_local
        if start_scope != "top" and end_scope != "top":
            return "partition ports"
        if FAR_SLICE.match(top_side):
            return "spine buses to the far partitions"
        return "partition ports"
    if start_scope != "top":
        return inside_partition(start_local, end_local)

    if FAR_SLICE.match(end_local) or (FAR_SLICE.match(start_local) and end_local.startswith("u_slice")):
        return "spine buses to the far partitions"
    if end_local.startswith("u_merge") or end_local.startswith("u_port_out."):
        return "merge chain"
    return "other"


def read_rows(paths):
    rows = []
    sessions = []
    for path in paths:
        match = re.search(r"(partition|top|flat)_(func|shift)_(SS|FF)\.csv$", path)
        if match:
            sessions.append(match.groups())
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                sys.exit(f"{path}: missing columns {', '.join(missing)}")
            for number, row in enumerate(reader, start=2):
                try:
                    slack = float(row["slack_ps"])
                except (TypeError, ValueError):
                    sys.exit(f"{path}:{number}: unparsed slack {row['slack_ps']!r}")
                if row["check"] not in ("setup", "hold") or not row["endpoint"] or not row["startpoint"]:
                    sys.exit(f"{path}:{number}: unparsed row {row}")
                if slack >= 0:
                    continue
                row["slack"] = slack
                if (row["level"], row["mode"], row["corner"]) not in sessions:
                    sessions.append((row["level"], row["mode"], row["corner"]))
                row["group"] = classify(row["level"], row["role"], row["startpoint"], row["endpoint"])
                rows.append(row)
    return rows, sessions


def tally(rows):
    table = {}
    for row in rows:
        entry = table.setdefault(row["group"], {"setup": {}, "hold": {}})
        ends = entry[row["check"]]
        if row["endpoint"] not in ends or row["slack"] < ends[row["endpoint"]]["slack"]:
            ends[row["endpoint"]] = row
    return table


def worst(ends):
    return min(ends.values(), key=lambda row: row["slack"]) if ends else None


def short(name):
    return re.sub(r"\$_\w+_", "", name)


def print_table(title, rows):
    table = tally(rows)
    header = ["group", "setup fails", "worst setup (ps)", "hold fails", "worst hold (ps)", "worst path (start -> end)"]
    lines = []
    for group in GROUPS:
        if group not in table:
            continue
        setup = worst(table[group]["setup"])
        hold = worst(table[group]["hold"])
        example = setup or hold
        lines.append([
            group,
            str(len(table[group]["setup"])),
            f"{setup['slack']:.2f}" if setup else "",
            str(len(table[group]["hold"])),
            f"{hold['slack']:.2f}" if hold else "",
            f"{short(example['startpoint'])} -> {short(example['endpoint'])}",
        ])
    print(title)
    print()
    if not lines:
        print("No failing endpoint.")
        print()
        return
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="per-endpoint slack CSV of one or more timing sessions")
    parser.add_argument("--worst-paths", action="store_true",
                        help="print group, check and endpoint of each group's worst path instead of tables")
    args = parser.parse_args()

    rows, sessions = read_rows(args.csv)

    if args.worst_paths:
        for group, entry in tally(rows).items():
            for check in ("setup", "hold"):
                path = worst(entry[check])
                if path:
                    print(f"{group}\t{check}\t{path['endpoint']}")
        return

    for level, mode, corner in sorted(sessions):
        selected = [row for row in rows if (row["level"], row["mode"], row["corner"]) == (level, mode, corner)]
        print_table(f"{level}, {mode} mode, {corner}", selected)


if __name__ == "__main__":
    main()
